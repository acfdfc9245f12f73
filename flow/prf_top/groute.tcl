# Global route, with setup and hold repair on the routed estimate
set previous_stage cts
source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_LEVEL_DIR)/partition_views.tcl
source $::env(FLOW_COMMON)/place_setup.tcl
source $::env(FLOW_LEVEL_DIR)/move_out.tcl
source $::env(FLOW_LEVEL_DIR)/repair.tcl
set reports $out/reports
file mkdir $reports

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The tree's non-default rules come off (double spacing on the gates' and
# taps' root nets): with them, the repair's incremental route stopped on an
# edge whose usage had wrapped below zero (GRT-0228, usage 65534 against
# 3,300) once the tree stage cut wide clock nets. Without them it passed
# on that tree, and stopped the same way on the tree with gates cloned by
# span (GRT-0229), so the rules were not the whole cause (see the repair).
set plain 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr plain
  }
}
puts "groute: $plain nets lose their non-default rule"

# The tree stays on M4 and above, as the platform has it.
# The router assigns layers by resistance along the timing of the placement
# estimate (-resistance_aware). Without it, on the tree of commit e30c1fb,
# long nets lay on M2 to M4 with M7 5% used, and setup at SS with scan_en low
# read -502.8 ps before repair; with it, on the same tree, -69.2 ps.
set top_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$top_layer $::env(TOP_ROUTE_ADJUSTMENT)
estimate_parasitics -placement
global_route -allow_congestion -congestion_iterations 30 -congestion_report_file $reports/groute_congestion.rpt \
  -resistance_aware -verbose

estimate_parasitics -global_routing

# The port budgets' reference register is chosen on the wires at hand, so
# the constraints are read again on the routed estimate.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
timing_summary $reports/groute_before_repair.rpt

# Repair
# The repair runs on the global route's estimate, written out and read back
# as parasitics, with the nets that it changes on the placement estimate,
# outside any incremental route: the timing repair's incremental reroutes
# here stopped on an edge usage wrapped below zero (GRT-0228, GRT-0229,
# usage 65534 and 65535) with buffering and with sizing and swaps only on
# the top with the writeback delay line, and the design repair's
# incremental reroute, which assigns no layers by resistance, took setup
# from -89.2 to -345.6 ps on the top of commit 040b5d3 and left 471 pins over
# the slew limit (nets in the channel between u_rename and the banks on
# wandering guides). The whole top is then routed again as the first time.
# Setup is repaired with scan_en low, hold with it free.
if {[needs_repair]} {
  estimate_parasitics -global_routing -spef_file $out/groute_estimate.spef
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $out/groute_estimate_$corner.spef
  }
  timing_summary $reports/groute_estimate.rpt
  repair_design -max_wire_length $::max_wire
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin 10 -max_buffer_percent 20
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 10 -max_buffer_percent 50
  move_out_of_partitions $block
  detailed_placement
  check_placement -verbose
  global_connect
  estimate_parasitics -placement
  global_route -allow_congestion -congestion_iterations 30 \
    -congestion_report_file $reports/groute_congestion_repair.rpt -resistance_aware -verbose
  estimate_parasitics -global_routing
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    file delete $out/groute_estimate_$corner.spef
  }
}

stage_reports $reports groute

# The route stage's fill goes under the straps too.
source $::env(FLOW_LEVEL_DIR)/strap_blockages.tcl
remove_strap_blockages $block

write_db $out/groute.odb
