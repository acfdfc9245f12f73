# Timing, area and threshold-voltage mix of a placed level
set reports $out/reports
file mkdir $reports

report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew input_pin} -digits 1 > $reports/place_setup_slow.rpt
report_checks -path_delay max -scenes slow -group_path_count 200 -format end > $reports/place_setup_ends.rpt
foreach {name from to} [list inputs [all_inputs] {} internal [all_registers] [all_registers] \
    outputs {} [all_outputs]] {
  set range {}
  if {$from ne ""} {
    lappend range -from $from
  }
  if {$to ne ""} {
    lappend range -to $to
  }
  report_checks -path_delay max -scenes slow {*}$range -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > $reports/place_setup_slow_$name.rpt
}
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $reports/place_hold_fast.rpt

# Summary
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set channel [open $reports/place_summary.rpt w]
puts $channel [format "cells %d, cell area %.0f um2, SLVT %.1f%%" $cells $area [expr {100.0 * $slvt / $cells}]]
foreach corner {slow fast} {
  puts $channel [format "%s: setup WNS %.1f ps, TNS %.0f ps, hold WNS %.1f ps" $corner \
    [expr {[sta::worst_slack_scene $corner max] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e12}] \
    [expr {[sta::worst_slack_scene $corner min] * 1e12}]]
}
close $channel
puts [exec cat $reports/place_summary.rpt]
