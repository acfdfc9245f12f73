# Fill and detailed route
set previous_stage groute
set corners {slow SS}
source $::env(FLOW_COMMON)/open.tcl
set reports $out/reports
file mkdir $reports

# Fill goes in ahead of the router, so that it sees the decaps' metal.
set fill_cells {}
foreach vt $::env(ASAP7_USE_VT) {
  set tag [string map {VT ""} $vt]
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$tag
  }
}
filler_placement $fill_cells
check_placement
global_connect

set top_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top_layer -clock M4-$top_layer
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

check_antennas -report_file $reports/route_antenna.rpt

write_db $out/route.odb
