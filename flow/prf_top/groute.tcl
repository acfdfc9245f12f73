# Global route, with setup and hold repair on the routed estimate
set previous_stage cts
source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_LEVEL_DIR)/partition_views.tcl
source $::env(FLOW_COMMON)/place_setup.tcl
source $::env(FLOW_LEVEL_DIR)/move_out.tcl
source $::env(FLOW_LEVEL_DIR)/repair.tcl
source $::env(FLOW_LEVEL_DIR)/clock_report.tcl
source $::env(FLOW_LEVEL_DIR)/balance.tcl
set reports $out/reports
file mkdir $reports
set vt_tag [string map {VT ""} [lindex $::env(ASAP7_USE_VT) 0]]
set clock_buffer BUFx12_ASAP7_75t_$vt_tag

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The tree stays on M4 and above, as the platform has it.
set top_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$top_layer $::env(TOP_ROUTE_ADJUSTMENT)
global_route -allow_congestion -congestion_iterations 30 -congestion_report_file $reports/groute_congestion.rpt \
  -verbose

estimate_parasitics -global_routing
timing_summary $reports/groute_before_repair.rpt

# Balance again
# The global route's estimate put the north strip's clock nets up to 100 ps
# later than the placement's, which the tree was balanced on, and hold then
# missed by 70 ps at FF. The tree is balanced again on this estimate, with
# the router updating the nets that the new buffers touch.
global_route -start_incremental
set balance_estimate -global_routing
set balance_tag groute_
balance_tree
move_out_of_partitions $block
detailed_placement
estimate_parasitics -global_routing
clock_summary $reports/groute_clock.rpt
timing_summary $reports/groute_balanced.rpt

# Repair
# Every hold buffer routes the whole grid again (updateDirtyRoutes), at
# about a second each. Hold repair here therefore stops after 400
# iterations, which takes the worst endpoints first. Setup is repaired with
# scan_en low, hold with it free.
if {[needs_repair]} {
  repair_design
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -max_buffer_percent 50
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 10 -max_buffer_percent 50 -max_iterations 400 -verbose
  move_out_of_partitions $block
  detailed_placement
}
global_route -end_incremental -congestion_report_file $reports/groute_congestion_repair.rpt
global_connect
estimate_parasitics -global_routing

stage_reports $reports groute

write_db $out/groute.odb
