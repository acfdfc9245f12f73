# Clock arrivals at the registers and the partitions

# Partition latency
# A view gives the earliest and latest clock arrival inside its partition
# (min_ and max_clock_tree_path at clk). The top's registers are aimed at
# the middle of the two, counted from the partition's pin.
proc view_latency {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {cell\s*\(\s*"?(\w+)"?\s*\)} $text -> cell]} {
    error "clock: no cell in $file"
  }
  set clock [string range $text [string first {pin("clk")} $text] end]
  foreach type {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\)\s*.\s*values\("([0-9.]+)"\)} $type]
    if {![regexp $pattern $clock -> value($type)]} {
      error "clock: no ${type}_clock_tree_path at clk in $file"
    }
  }
  return [list $cell [expr {($value(min) + $value(max)) / 2}]]
}

set latency [dict create]
foreach corner {slow fast} {
  set variable TOP_[string toupper $corner]_VIEWS
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "clock: no partition timing views for the $corner corner (TOP_PARTITION_VIEWS=1)"
  }
  foreach file $::env($variable) {
    lassign [view_latency $file] cell value
    dict set latency $corner $cell $value
    puts [format "clock: %s latency %.1f ps at %s" $cell $value $corner]
  }
}

# Arrivals
# Midway between early and late, at one corner, in ps
proc arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] eq $corner} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    error "clock: no clock arrival at [get_full_name $pin]"
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e12}]
}

proc arrival_at {name corner} {
  sta::worst_slack_cmd max
  return [arrival [get_pins $name] $corner]
}

# Clock gates and partitions are left out.
proc register_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend pins [list $pin [lindex [$inst getLocation] 1]]
    }
  }
  return $pins
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set north_edge [[[$block findInst u_bank0] getBBox] yMax]
set south_edge [[[$block findInst u_bank0] getBBox] yMin]
set bank_east_edges [lsort -integer [lmap bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  [[$block findInst $bank] getBBox] xMax}]]

# Clock regions: north of the banks, south of them, and the gaps beside and
# between the banks in their row (gap0 west of u_bank0 to gap4 east of
# u_bank3). cts.tcl gives each region's sinks a tap of their own.
proc clock_region {x y} {
  if {$y >= $::north_edge} {
    return north
  }
  if {$y < $::south_edge} {
    return south
  }
  set gap 0
  foreach east $::bank_east_edges {
    if {$x >= $east} {
      incr gap
    }
  }
  return gap$gap
}

# The tap (clock_tap_REGION) that a register's clock comes through, found up
# the tree through buffers and clock gates; "trunk" for a register whose gate
# the balance hung on the trunk above every tap
proc register_tap {iterm} {
  set net [$iterm getNet]
  set seen {}
  set tap ""
  while {$net ne "NULL"} {
    if {[dict exists $::tap_of_net [$net getName]]} {
      set tap [dict get $::tap_of_net [$net getName]]
      break
    }
    lappend seen [$net getName]
    set tap ""
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "NULL"} {
      set tap trunk
      break
    }
    if {[regexp {^clock_tap_(north|south|gap[0-9])$} [$driver getName]]} {
      set tap [$driver getName]
      break
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  foreach name $seen {
    dict set ::tap_of_net $name $tap
  }
  return $tap
}

# Arrivals of the registers by the tap that clocks them
proc tap_arrivals {corner} {
  sta::worst_slack_cmd max
  set ::tap_of_net [dict create]
  set taps [dict create]
  foreach entry [register_pins] {
    set pin [lindex $entry 0]
    set tap [register_tap [sta::sta_to_db_pin $pin]]
    if {$tap eq ""} {
      error "clock: [get_full_name $pin] hangs on no register tap"
    }
    dict lappend taps $tap [arrival $pin $corner]
  }
  return $taps
}

proc register_arrivals {corner} {
  sta::worst_slack_cmd max
  set north {}
  set south {}
  foreach entry [register_pins] {
    lassign $entry pin y
    set time [arrival $pin $corner]
    if {$y >= $::north_edge} {
      lappend north $time
    } else {
      lappend south $time
    }
  }
  return [list $north $south]
}

# Skew and insertion
# Registers by stripe, partitions by pin and by the latency their view adds
proc clock_summary {file} {
  set channel [open $file w]
  foreach corner {slow fast} {
    lassign [register_arrivals $corner] north south
    foreach name {north south} {
      set values [set $name]
      puts $channel [format "%s: %s registers %d, insertion mean %.1f ps, %.1f to %.1f ps, skew %.1f ps" \
        $corner $name [llength $values] [mean $values] [tcl::mathfunc::min {*}$values] \
        [tcl::mathfunc::max {*}$values] [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
    }
    set all [concat $north $south]
    set registers [mean $all]
    puts $channel [format "%s: all registers %d, insertion mean %.1f ps, skew %.1f ps" $corner [llength $all] \
      $registers [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
    dict for {tap values} [tap_arrivals $corner] {
      puts $channel [format "%s: %s registers %d, insertion mean %.1f ps, %.1f to %.1f ps" $corner $tap \
        [llength $values] [mean $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    set sorted [lsort -real $all]
    set count [llength $sorted]
    puts $channel [format "%s: percentiles 1, 10, 50, 90, 99: %s ps" $corner [join [lmap share {0.01 0.1 0.5 0.9 0.99} \
      {format %.1f [lindex $sorted [expr {int($share * ($count - 1))}]]}] ", "]]
    foreach name {u_rename u_bank0 u_bank1 u_bank2 u_bank3} {
      set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
      set pin [arrival_at $name/clk $corner]
      set inside [dict get $::latency $corner $master]
      puts $channel [format "%s: %s pin %.1f ps, with its latency %.1f ps, %+.1f ps from the registers' mean" \
        $corner $name $pin [expr {$pin + $inside}] [expr {$pin + $inside - $registers}]]
    }
  }
  close $channel
  puts [exec cat $file]
}
