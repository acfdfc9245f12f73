# The top after its ECO repair (eco.tcl): fill, and the detailed route of
# the whole top on the guides of eco.tcl's global route, run to its end, in
# a session that holds no parasitics
set previous_stage eco_repaired
set corners {slow SS}
source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/eco_nets.tcl
set reports $out/reports
file mkdir $reports

set top_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top_layer -clock M4-$top_layer

filler_placement [fill_cells]
check_placement
global_connect
route_with_retry $reports/eco_drc.rpt
check_antennas -report_file $reports/eco_antenna.rpt

write_db $out/eco.odb
