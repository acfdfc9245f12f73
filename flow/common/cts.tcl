# Clock tree from clk, then setup and hold repair at the slow and fast corners
set previous_stage scan
source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/place_setup.tcl
set reports $out/reports
file mkdir $reports
set vt_tag [string map {VT ""} [lindex $::env(ASAP7_USE_VT) 0]]

# Macro clock pins
# The tree builder would put the SRAMs on a macro tree of their own, which
# clocks them well ahead of the registers. They are taken off clk here and
# hung on the register tree below.
set clock_net [[$block findBTerm clk] getNet]
set macro_clocks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clocks $iterm
  }
}
foreach iterm $macro_clocks {
  $iterm disconnect
}

# Tree
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_$vt_tag -buf_list BUFx12_ASAP7_75t_$vt_tag \
  -sink_clustering_enable
set_propagated_clock [all_clocks]

# Each macro goes onto the net of the free register tree (no clock gate
# above it) whose arrival is closest to the mean clock arrival of the flops
# that drive the macro's inputs. Most of those are behind clock gates,
# which the builder balances only coarsely against the free tree. On a
# leaf net the macros were the latest sinks, 190 ps after the earliest
# flop, and hold repair stopped at its buffer limit (4,000).
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc ungated {net} {
  while {$net ne $::clock_net} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

estimate_parasitics -placement
set tree {}
foreach net [$block getNets] {
  if {$net eq $clock_net || [llength [$net getITerms]] < 2} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] || ![ungated $net]} {
    continue
  }
  set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  lassign [[$driver getInst] getLocation] x y
  lappend tree [list $net [arrival $pin] $x $y]
}
puts "cts: [llength $tree] nets in the free register tree"
set macro_pins {}

# Each macro gets a buffer of its own beside its clock pins, fed from the
# same net as the chosen leaf's buffer. Hung on the leaf net itself, a
# macro 100 um from the leaf's flops broke the clock slew limit there and
# slowed the leaf's flops by 25 ps.
set macro_count 0
foreach inst [lsort -unique [lmap iterm $macro_clocks {$iterm getInst}]] {
  set name [$inst getName]
  set clock_iterms {}
  foreach iterm $macro_clocks {
    if {[$iterm getInst] eq $inst} {
      lappend clock_iterms $iterm
    }
  }
  set inputs {}
  foreach pin [get_pins $name/*] {
    if {[get_property $pin direction] eq "input" && [sta::sta_to_db_pin $pin] ni $clock_iterms} {
      lappend inputs $pin
    }
  }
  set launches {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    set start_iterm [sta::sta_to_db_pin $start]
    if {$start_iterm ne "NULL" && [[$start_iterm getInst] findITerm CLK] ne "NULL"} {
      lappend launches [arrival [get_pins [[$start_iterm getInst] getName]/CLK]]
    }
  }
  set target [expr {[llength $launches] ? [tcl::mathop::+ {*}$launches] / [llength $launches] : 0}]

  # Of the leaves within 15 ps of that, the nearest is taken, and no leaf
  # serves more than two macros.
  lassign [[lindex $clock_iterms 0] getAvgXY] found pin_x pin_y
  set choices {}
  foreach entry $tree {
    lassign $entry net time x y
    if {[dict exists $macro_pins $net] && [dict get $macro_pins $net] >= 2} {
      continue
    }
    set late [expr {abs($time - $target)}]
    lappend choices [list $net [expr {$late > 15 ? $late : 0}] [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $late]
  }
  lassign [lindex [lsort -real -index 1 [lsort -integer -index 2 $choices]] 0] net apart distance late
  dict incr macro_pins $net

  set leaf_buffer [[driver_of $net] getInst]
  set feed [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_macro_$macro_count]
  set output [odb::dbNet_create $block clknet_macro_$macro_count]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $output
  foreach iterm $clock_iterms {
    $iterm connect $output
  }
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  incr macro_count
  puts [format "cts: %s beside %s, fed like %s, launches at %.1f ps, %.1f ps apart, leaf %.1f um away" \
    [$buffer getName] $name [$net getName] $target $late [expr {$distance / 1e3}]]
}
detailed_placement
global_connect

estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/cts_skew.rpt
report_clock_latency -digits 1 > $reports/cts_latency.rpt

# Constraints again
# The port delays now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Scan inputs
# Their hold is repaired against an arrival 50 ps early. Those paths hold
# no logic, and on the routed bank the chains' first flops were clocked up
# to 65 ps later, against the mean arrival, than global routing estimated.
set_input_delay {*}[at_mean_arrival clk] -min -50 [get_ports scan_in*]
estimate_parasitics -placement

# Repair
repair_design
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin 10 -max_buffer_percent 50 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 > $reports/cts_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $reports/cts_hold_fast.rpt
report_checks -path_delay min -scenes slow -group_path_count 10 -digits 1 > $reports/cts_hold_slow.rpt
set channel [open $reports/cts_summary.rpt w]
foreach corner {slow fast} {
  puts $channel [format "%s: setup WNS %.1f ps, TNS %.0f ps, hold WNS %.1f ps" $corner \
    [expr {[sta::worst_slack_scene $corner max] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e12}] \
    [expr {[sta::worst_slack_scene $corner min] * 1e12}]]
}
close $channel
puts [exec cat $reports/cts_summary.rpt]

write_db $out/cts.odb
