# Timing repair and routing of the patched bank
set previous_stage patch
source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/eco_nets.tcl
set reports $out/reports
file mkdir $reports
set top_layer $::env(MAX_ROUTING_LAYER)

set ::flow_scan_enable_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQN*}
source $platform/setRC.tcl

# Nets whose pins changed or moved since the start
set start_keys [dict create]
set channel [open $out/start_nets.tsv]
while {[gets $channel line] >= 0} {
  lassign [split $line "\t"] name key
  dict set start_keys $name $key
}
close $channel
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $start_keys $name] || [dict get $start_keys $name] ne [net_pins_key $net]} {
    lappend changed $name
  }
}

# Parasitics: the signed-off extraction, and a placement estimate for the
# changed nets
# The start's SPEF entry of a changed net lacks its new pins (the write_valid
# net read 162 ps there, 318 ps on the estimate), so those nets go back to the
# estimate after the SPEF is read.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $out/start.spef
}
set missing 0
foreach name $changed {
  set net [sta::find_net $name]
  if {$net eq "NULL"} {
    incr missing
    continue
  }
  est::estimate_parasitic_net $net
}
if {$missing > 0} {
  error "eco: $missing changed nets not found in timing"
}
puts "eco: [llength $changed] changed nets on the placement estimate"
report_check_types -max_slew -max_capacitance -violators
summary $reports/eco_before.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 1 > $reports/eco_before_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $reports/eco_before_hold.rpt

# Repair
# Buffers of the signed-off level stay, so that its cells keep their places.
set masters [cell_masters]
# Extraction read the write_valid net 3.5% above its placement estimate
# (329 ps for 318), so the margin keeps such nets under 320 ps once routed.
repair_design -slew_margin 5
repair_timing -setup -hold -setup_margin 10 -hold_margin 12 -max_buffer_percent 10 \
  -skip_buffer_removal -skip_gate_cloning -verbose

legalize_changed $masters eco_*
summary $reports/eco_repaired.rpt

# Wires
# Every signal net loses its wires and is routed on the new guides, except
# the clock nets whose pins are as they were. Kept data wires saved no time
# here (the router's first pass took 21 minutes with them, 23 on the empty
# bank), and a pin of a net with kept wires can lack an access point when
# the router rips that net up (DRT-1231). The clock nets keep the signed-off
# tree's wires: routed again, they brought one port register 20 ps later at
# SS and the port skew to 63.0 ps against 62.5 (it is 47.6 ps on the bank).
set unrouted 0
set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  if {[$net getSigType] eq "CLOCK" && [lsearch -exact $changed [$net getName]] < 0} {
    incr kept
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr unrouted
}
puts "eco: $kept clock nets keep their wires"
puts "eco: $unrouted routed nets lose their wires"

# Guides for every net. The incremental global route covers only the nets
# changed in its own session, and the router leaves a net without guides
# unrouted, which left the 615 new nets open.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$top_layer $::env(ROUTE_ADJUSTMENT)
global_route -allow_congestion -congestion_iterations 30 -congestion_report_file $reports/eco_congestion.rpt

# Fill again, then the router
filler_placement [fill_cells]
check_placement
global_connect

# Router
route_with_retry $reports/eco_drc.rpt
check_antennas -report_file $reports/eco_antenna.rpt

write_db $out/route.odb
