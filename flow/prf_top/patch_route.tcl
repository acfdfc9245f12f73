# Wires of the nets that patch.tcl changed, on the guides of its global
# route; every other net keeps its wires. Fill again,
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
  set markers [regexp -all -line {^violation type:} [exec cat $reports/patch_drc.rpt]]

  # Markers left
  # The legalizer can put a new cell over the kept wires of a net that the
  # repair left alone, and the router may not move those wires. On the ECO
  # stage of 2ab946c such markers stayed through 60 passes. Every net that
  # a marker names then loses its wires and gets new guides, once.
  if {$markers > 0} {
    set cleared 0
    foreach {- name} [regexp -all -inline {net:(\S+)} [exec cat $reports/patch_drc.rpt]] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    puts "patch: $markers markers after the route, $cleared nets lose their wires"
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$top_layer $::env(TOP_ROUTE_ADJUSTMENT)
    global_route -allow_congestion -verbose
    route_with_retry $reports/patch_drc.rpt
    set markers [regexp -all -line {^violation type:} [exec cat $reports/patch_drc.rpt]]
  }
  check_antennas -report_file $reports/patch_antenna.rpt
  if {$markers > 0} {
    error "patch: $markers DRC markers after the route ($reports/patch_drc.rpt)"
  }
}
write_db $out/patch.odb
