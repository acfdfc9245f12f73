# The top after its ECO repair (eco.tcl), without wires: a global route of
# the whole top, fill, and the detailed route, in a session that holds no
# parasitics
set previous_stage eco_repaired
set corners {slow SS}
source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/eco_nets.tcl
set reports $out/reports
file mkdir $reports

set top_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$top_layer $::env(TOP_ROUTE_ADJUSTMENT)
global_route -allow_congestion -verbose -congestion_iterations 30 \
  -congestion_report_file $reports/eco_congestion.rpt

filler_placement [fill_cells]
check_placement
global_connect
route_with_retry $reports/eco_drc.rpt
check_antennas -report_file $reports/eco_antenna.rpt

write_db $out/eco.odb
