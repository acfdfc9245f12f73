# Wires of the nets that patch.tcl changed, on the guides of its
# incremental global route; every other net keeps its wires. Fill again,
# then the router, in a session that holds no parasitics.
set previous_stage patch_repaired
set corners {slow SS}
source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/eco_nets.tcl
set reports $out/reports
file mkdir $reports

set changed [string trim [exec cat $out/patch_changed.txt]]
if {$changed == 0} {
  puts "patch: no net changed"
} else {
  set top_layer $::env(MAX_ROUTING_LAYER)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top_layer -clock M4-$top_layer
  filler_placement [fill_cells]
  check_placement
  global_connect
  route_with_retry $reports/patch_drc.rpt
  check_antennas -report_file $reports/patch_antenna.rpt
  set markers [regexp -all -line {^violation type:} [exec cat $reports/patch_drc.rpt]]
  if {$markers > 0} {
    error "patch: $markers DRC markers after the route ($reports/patch_drc.rpt)"
  }
}
write_db $out/patch.odb
