# Global route, with setup and hold repair when the routed estimate needs it
set previous_stage cts
source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/place_setup.tcl
set reports $out/reports
file mkdir $reports

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Scan inputs
# Their hold is repaired against an arrival 50 ps early. Those paths hold
# no logic, and on the routed bank the chains' first flops were clocked up
# to 65 ps later, against the mean arrival, than global routing estimated.
set_input_delay {*}[at_mean_arrival clk] -min -50 [get_ports scan_in*]

# The tree stays on M4 and above, as the platform has it.
set top_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$top_layer $::env(ROUTE_ADJUSTMENT)
global_route -allow_congestion -congestion_iterations 30 -congestion_report_file $reports/groute_congestion.rpt -verbose

# A level whose long nets lose setup in detailed routing repairs to a margin
# here, which its settings give in ps.
set setup_margin 0
if {[info exists ::env(GROUTE_SETUP_MARGIN)]} {
  set setup_margin $::env(GROUTE_SETUP_MARGIN)
}

estimate_parasitics -global_routing
if {[sta::worst_slack_cmd max] < $setup_margin * 1e-12 || [sta::worst_slack_cmd min] < 0} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -hold -setup_margin $setup_margin -hold_margin 10 -max_buffer_percent 50 -verbose
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/groute_congestion_repair.rpt
  global_connect
  estimate_parasitics -global_routing
}

report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 > $reports/groute_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $reports/groute_hold_fast.rpt
set channel [open $reports/groute_summary.rpt w]
foreach corner {slow fast} {
  puts $channel [format "%s: setup WNS %.1f ps, TNS %.0f ps, hold WNS %.1f ps" $corner \
    [expr {[sta::worst_slack_scene $corner max] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e12}] \
    [expr {[sta::worst_slack_scene $corner min] * 1e12}]]
}
close $channel
puts [exec cat $reports/groute_summary.rpt]

write_db $out/groute.odb
