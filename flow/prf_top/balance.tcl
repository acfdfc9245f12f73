# Clock tree balance, at the slow corner on the placement estimate after
# the tree is built. A branch that is early is padded with clock buffers in
# front of its driver, one at first to learn the step and then as many as
# the rest needs. The registers' taps are brought to one mean. Clock gates
# that come late against the registers' median are hung on an earlier net,
# early leaves are padded to that median, and then each partition's pin is
# padded to the registers' mean less the partition's latency. A pin that is
# already late moves every tap later first. ::balance_estimate names the
# estimate, and ::balance_tag keeps the names of a second pass apart from
# the first's. Each register tap (cts.tcl) is balanced on the registers
# that its tree clocks.
set balance_estimate -placement
set balance_tag ""

proc add_buffer {name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_buffer] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $net
}


set pad_step 20.0
proc pad_branch {driver target} {
  set block [ord::get_db_block]
  set inst [$block findInst $driver]
  set pin $driver/A
  set start [arrival_at $pin slow]
  set step $::pad_step
  set added 0
  while {$target - [arrival_at $pin slow] > $step / 2} {
    set count [expr {$added > 0 ? max(1, round(($target - [arrival_at $pin slow]) / $step)) : 1}]
    for {set index 0} {$index < $count} {incr index} {
      set input [[$inst findITerm A] getNet]
      [$inst findITerm A] disconnect
      lassign [$inst getLocation] x y
      set net [add_buffer ${driver}_${::balance_tag}pad_$added $x $y $input]
      [$inst findITerm A] connect $net
      incr added
    }
    estimate_parasitics $::balance_estimate
    set step [expr {max(5.0, ([arrival_at $pin slow] - $start) / $added)}]
    set ::pad_step $step
    if {$added >= 40} {
      error "balance: $driver still [format %.1f [expr {$target - [arrival_at $pin slow]}]] ps early after 40 buffers"
    }
  }
  puts [format "balance: %s padded by %d buffers, %.1f to %.1f ps (target %.1f)" $driver $added $start \
    [arrival_at $pin slow] $target]
}


# Registers that the builder left early get a chain of their own from their
# leaf net. The chain has one buffer for each whole step that the early
# registers of that net are early on average, since its last buffer drives
# the registers and is slower than the step.
proc pad_leaves {target step} {
  sta::worst_slack_cmd max
  set block [ord::get_db_block]
  set leaves [dict create]
  foreach entry [register_pins] {
    set pin [lindex $entry 0]
    set time [arrival $pin slow]
    if {$time < $target - $step / 2} {
      set iterm [sta::sta_to_db_pin $pin]
      dict lappend leaves [$iterm getNet] [list $iterm $time]
    }
  }
  set added 0
  dict for {net loads} $leaves {
    set count [expr {int(($target - [mean [lmap load $loads {lindex $load 1}]]) / $step)}]
    if {$count < 1} {
      continue
    }
    set x 0
    set y 0
    foreach load $loads {
      lassign [[[lindex $load 0] getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    set x [expr {$x / [llength $loads]}]
    set y [expr {$y / [llength $loads]}]
    set input $net
    for {set index 0} {$index < $count} {incr index} {
      set input [add_buffer clock_leaf_${::balance_tag}pad_$added $x $y $input]
      incr added
    }
    foreach load $loads {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $input
    }
  }
  estimate_parasitics $::balance_estimate
  puts [format "balance: %d registers on %d leaf nets early, %d buffers added" \
    [llength [concat {*}[dict values $leaves]]] [dict size $leaves] $added]
}


# Clock gates whose registers are late, mostly gates far from the middle of
# their registers, are hung on an earlier net of the tree free of gates: the
# one nearest the gate among those that arrive early enough.
proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Nets that drive a partition's pin are left out, so that the partitions
# keep their balance.
proc free_tree {} {
  set block [ord::get_db_block]
  set nets {}
  set queue [list [[$block findBTerm clk] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set partition 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        set partition 1
      } elseif {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
    if {!$partition && [llength [$net getBTerms]] == 0} {
      lappend nets $net
    }
  }
  return $nets
}

proc gate_registers {gate} {
  set pins {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } else {
        lappend pins [sta_pin $iterm]
      }
    }
  }
  return $pins
}

proc hang_late_gates {target step} {
  sta::worst_slack_cmd max
  set block [ord::get_db_block]
  set tree {}
  foreach net [free_tree] {
    set driver [driver_pin $net]
    lassign [[$driver getInst] getLocation] x y
    lappend tree [list $net [arrival [sta_pin $driver] slow] $x $y]
  }
  set moved 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set pins [gate_registers $gate]
    if {![llength $pins]} {
      continue
    }
    set late [expr {[mean [lmap pin $pins {arrival $pin slow}]] - $target}]
    if {$late < $step} {
      continue
    }
    set clock [$gate findITerm CLK]
    set wanted [expr {[arrival [sta_pin $clock] slow] - $late}]
    lassign [$gate getLocation] gate_x gate_y
    set best {}
    foreach entry $tree {
      lassign $entry net time x y
      if {$time > $wanted + $step / 2} {
        continue
      }
      set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
      set score [list [expr {$time < $wanted - $step ? 1 : 0}] $distance]
      if {$best eq {} || [lindex $score 0] < [lindex $best 1 0]
          || ([lindex $score 0] == [lindex $best 1 0] && $distance < [lindex $best 1 1])} {
        set best [list $net $score]
      }
    }
    if {$best eq {}} {
      continue
    }
    $clock disconnect
    $clock connect [lindex $best 0]
    incr moved
    puts [format "balance: %s %.1f ps late, hung on %s" [$gate getName] $late [[lindex $best 0] getName]]
  }
  estimate_parasitics $::balance_estimate
  puts "balance: $moved clock gates hung earlier"
}


proc balance_tree {} {
  global latency
  set block [ord::get_db_block]
  estimate_parasitics $::balance_estimate
  set offsets [dict create]
  set target 0
  dict for {tap times} [tap_arrivals slow] {
    if {$tap ne "trunk"} {
      dict set offsets $tap [expr {[mean $times] - [arrival_at $tap/A slow]}]
    }
    set target [expr {max($target, [mean $times])}]
    puts [format "balance: %s registers %d, mean %.1f ps" $tap [llength $times] [mean $times]]
  }
  foreach name {u_rename u_bank0 u_bank1 u_bank2 u_bank3} {
    set master [[[$block findInst $name] getMaster] getName]
    set target [expr {max($target, [arrival_at $name/clk slow] + [dict get $latency slow $master])}]
  }
  puts [format "balance: target %.1f ps" $target]
  dict for {tap offset} $offsets {
    pad_branch $tap [expr {$target - $offset}]
  }

  lassign [register_arrivals slow] north south
  hang_late_gates [median [concat $north $south]] $::pad_step

  lassign [register_arrivals slow] north south
  pad_leaves [median [concat $north $south]] $::pad_step

  lassign [register_arrivals slow] north south
  set target [mean [concat $north $south]]
  foreach name {u_rename u_bank0 u_bank1 u_bank2 u_bank3} {
    set master [[[$block findInst $name] getMaster] getName]
    pad_branch clock_pin_$name [expr {$target - [dict get $latency slow $master] \
      - ([arrival_at $name/clk slow] - [arrival_at clock_pin_$name/A slow])}]
  }
}
