# Final database and DEF, then timing on extracted parasitics
set previous_stage repair
source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/vt_swap.tcl
set reports $out/reports
file mkdir $reports

# Faster flavors for the drivers of nets that the repair stage's routing
# took over the slew limit (table from swap.tcl)
apply_vt_swaps $out/vt_swaps.tsv
global_connect
write_db $out/final.odb
write_def $out/final.def

set ::flow_scan_enable_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/final.spef
}
# The SDC again, now that the wires are extracted: its port budgets take
# as reference the register whose clock arrival is nearest the mean when
# it is read, and before extraction that register is another one.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 > $reports/final_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $reports/final_hold_fast.rpt
report_checks -path_delay min -scenes slow -group_path_count 10 -digits 1 > $reports/final_hold_slow.rpt
report_clock_skew -digits 1 > $reports/final_skew.rpt
set block_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  set block_area [expr {$block_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set channel [open $reports/final_summary.rpt w]
puts $channel [format "cells %d, cell area %.0f um2" $cells $block_area]
foreach corner {slow fast} {
  puts $channel [format "%s: setup WNS %.1f ps, TNS %.0f ps, hold WNS %.1f ps" $corner \
    [expr {[sta::worst_slack_scene $corner max] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e12}] \
    [expr {[sta::worst_slack_scene $corner min] * 1e12}]]
}
close $channel
puts [exec cat $reports/final_summary.rpt]
