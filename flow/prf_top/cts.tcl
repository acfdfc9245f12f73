# Clock trunk and partition branches, the register trees below them, then
# setup and hold repair at the slow and fast corners
set previous_stage place
source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_LEVEL_DIR)/partition_views.tcl
source $::env(FLOW_COMMON)/place_setup.tcl
source $::env(FLOW_LEVEL_DIR)/move_out.tcl
source $::env(FLOW_LEVEL_DIR)/clock_report.tcl
source $::env(FLOW_LEVEL_DIR)/repair.tcl
set reports $out/reports
file mkdir $reports
set vt_tag [string map {VT ""} [lindex $::env(ASAP7_USE_VT) 0]]
set clock_buffer BUFx12_ASAP7_75t_$vt_tag
set scale [$block getDbUnitsPerMicron]

# Floorplan by query
proc box_of {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lassign [box_of u_bank1] - bank_bottom bank1_east bank_top
lassign [box_of u_bank2] bank2_west
lassign [box_of u_rename] - - - rename_top
set halo [expr {round($::env(TOP_BLOCK_HALO) * $scale)}]
set centre_x [expr {($bank1_east + $bank2_west) / 2}]
set channel_y [expr {($rename_top + $bank_bottom) / 2}]
set north_y [expr {$bank_top + $halo + 2 * $scale}]

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock sinks
# Every sink comes off clk. Register and clock-gate pins north of the banks
# go to the north tap, the others to the south tap; each partition's pin
# gets a branch of its own.
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set north_sinks {}
set south_sinks {}
set partition_pins [dict create]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    dict set partition_pins [$inst getName] $iterm
  } elseif {[lindex [$inst getLocation] 1] >= $bank_top} {
    lappend north_sinks $iterm
  } else {
    lappend south_sinks $iterm
  }
  $iterm disconnect
}
puts "cts: [llength $north_sinks] north and [llength $south_sinks] south sinks, [dict size $partition_pins] partitions"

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

proc connect_all {iterms net} {
  foreach iterm $iterms {
    $iterm connect $net
  }
}

# Trunk
# The root stands at the port, the trunk runs over u_rename and up the
# centre channel between u_bank1 and u_bank2 into the north strip.
lassign [pin_centre [lindex [$clock_port getBPins] 0]] port_x
set root [add_buffer clock_root $port_x [expr {0.27 * $scale}] $clock_net]
set trunk_south [add_buffer clock_trunk_south $centre_x $channel_y $root]
set trunk_middle [add_buffer clock_trunk_middle $centre_x [expr {($bank_bottom + $bank_top) / 2}] $trunk_south]
set trunk_north [add_buffer clock_trunk_north $centre_x $north_y $trunk_middle]

# Register taps
set tap_south [add_buffer clock_tap_south $centre_x $channel_y $trunk_south]
connect_all $south_sinks $tap_south
set tap_north [add_buffer clock_tap_north $centre_x $north_y $trunk_north]
connect_all $north_sinks $tap_north

# Partition branches
# Each pin has its own driver just outside it. The banks' pins hang on two
# spines along the north strip, one for each half.
lassign [pin_centre [dict get $partition_pins u_rename]] pin_x
set net [add_buffer clock_pin_u_rename $pin_x [expr {$rename_top + $halo + $scale}] $trunk_south]
[dict get $partition_pins u_rename] connect $net

foreach {side banks} {west {u_bank0 u_bank1} east {u_bank2 u_bank3}} {
  set xs [lmap bank $banks {lindex [pin_centre [dict get $partition_pins $bank]] 0}]
  set spine [add_buffer clock_spine_$side [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}] $north_y $trunk_north]
  foreach bank $banks x $xs {
    set net [add_buffer clock_pin_$bank $x $north_y $spine]
    [dict get $partition_pins $bank] connect $net
  }
}

# Register trees
# Only the nets named are built, so the clock gates' outputs are named too.
# The names go in as a plain string: as a Tcl list, the escaped brackets of
# the gates' nets would be braced, and the builder would not find them.
set tree_nets [list [$tap_north getName] [$tap_south getName]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable
set_propagated_clock [all_clocks]

# Balance
# A branch that is early is padded with clock buffers in front of its
# driver, one at first to learn the step and then as many as the rest
# needs. The registers' taps are brought to one mean. Clock gates that come
# late against the registers' median are hung on an earlier net, early
# leaves are padded to that median, and then each partition's pin is padded
# to the registers' mean less the partition's latency. A pin that is already
# late moves both taps later first. Balanced at the slow corner.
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
      set net [add_buffer ${driver}_pad_$added $x $y $input]
      [$inst findITerm A] connect $net
      incr added
    }
    estimate_parasitics -placement
    set step [expr {max(5.0, ([arrival_at $pin slow] - $start) / $added)}]
    set ::pad_step $step
    if {$added >= 40} {
      error "cts: $driver still [format %.1f [expr {$target - [arrival_at $pin slow]}]] ps early after 40 buffers"
    }
  }
  puts [format "cts: %s padded by %d buffers, %.1f to %.1f ps (target %.1f)" $driver $added $start \
    [arrival_at $pin slow] $target]
}

estimate_parasitics -placement
lassign [register_arrivals slow] north south
set offset_north [expr {[mean $north] - [arrival_at clock_tap_north/A slow]}]
set offset_south [expr {[mean $south] - [arrival_at clock_tap_south/A slow]}]
set target [expr {max([mean $north], [mean $south])}]
foreach name {u_rename u_bank0 u_bank1 u_bank2 u_bank3} {
  set master [[[$block findInst $name] getMaster] getName]
  set target [expr {max($target, [arrival_at $name/clk slow] + [dict get $latency slow $master])}]
}
puts [format "cts: register means north %.1f, south %.1f ps, target %.1f ps" [mean $north] [mean $south] $target]
pad_branch clock_tap_north [expr {$target - $offset_north}]
pad_branch clock_tap_south [expr {$target - $offset_south}]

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
      set input [add_buffer clock_leaf_pad_$added $x $y $input]
      incr added
    }
    foreach load $loads {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $input
    }
  }
  estimate_parasitics -placement
  puts [format "cts: %d registers on %d leaf nets early, %d buffers added" \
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
    puts [format "cts: %s %.1f ps late, hung on %s" [$gate getName] $late [[lindex $best 0] getName]]
  }
  estimate_parasitics -placement
  puts "cts: $moved clock gates hung earlier"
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

# Legal placement of the tree
move_out_of_partitions $block
detailed_placement
check_placement -verbose
global_connect

# Skew and insertion
estimate_parasitics -placement
clock_summary $reports/cts_clock.rpt
report_clock_skew -digits 1 > $reports/cts_skew.rpt

# Constraints again
# The port delays now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair
# Setup is repaired with scan_en low. Its own paths at 1.25 ns are not real,
# since the functional mode holds it low and shift runs at 10 ns. Hold is
# repaired with it free, so that shift paths are covered too. Cells that
# repair puts into a partition go out again, and a second pass mends what
# the moves cost.
repair_pass
if {[needs_repair]} {
  repair_pass
}
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
stage_reports $reports cts

write_db $out/cts.odb
