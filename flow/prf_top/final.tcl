# Final database and DEF, then timing and the clock tree on extracted parasitics
set previous_stage patch
source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_LEVEL_DIR)/partition_views.tcl
source $::env(FLOW_LEVEL_DIR)/extracted.tcl
source $::env(FLOW_LEVEL_DIR)/clock_report.tcl
source $::env(FLOW_LEVEL_DIR)/repair.tcl
source $::env(FLOW_COMMON)/vt_swap.tcl
set reports $out/reports
file mkdir $reports

# Faster flavors for the drivers of nets over the slew limit as the patch
# left them routed (table from swap.tcl after the patch). The swaps found
# after the ECO stage and the patch's repairs are in the database already.
apply_vt_swaps $out/vt_swaps_patch.tsv
global_connect
write_db $out/final.odb
write_def $out/final.def

read_top_sdc
source $platform/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops any drop analysis
# of the grid on them. The extraction rules' values stand in.
set_layer_rc -layer M8 -resistance 8.44656e-03
set_layer_rc -layer M9 -resistance 8.89465e-03

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
read_extracted $out/final.spef

stage_reports $reports final
report_clock_skew -digits 1 > $reports/final_skew.rpt
# Slew at the partitions' inputs against the cells' 320 ps limit
set channel [open $reports/final_partition_slew.rpt w]
set over [partition_input_slews 280]
puts $channel "partition inputs over 280 ps of slew: [llength $over]"
foreach entry $over {
  puts $channel [format "%s/%s %.1f ps" {*}$entry]
}
close $channel
puts [exec cat $reports/final_partition_slew.rpt]
clock_summary $reports/final_clock.rpt

set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set channel [open $reports/final_cells.rpt w]
puts $channel [format "cells %d, cell area %.0f um2" $cells $cell_area]
close $channel
puts [exec cat $reports/final_cells.rpt]
