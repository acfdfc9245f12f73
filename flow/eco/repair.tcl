# Repair of the routed ECO on its extracted parasitics
# The route stage repairs on the placement estimate of the changed nets, and
# the routed bank of commit 255fa31 then missed hold by 7.7 ps at FF on 44
# macro data inputs and read 438 ps of slew on a net that the patch gave a
# load 110 um away. This stage times the routed wires as extracted, repairs
# what they miss, and routes the bank again on a full global route. The
# wires come extracted from a session of their own (extract.tcl).
set previous_stage route
source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/eco_nets.tcl
source $::env(FLOW_COMMON)/slew_nets.tcl
set reports $out/reports
file mkdir $reports
set top_layer $::env(MAX_ROUTING_LAYER)

set ::flow_scan_enable_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQN*}
source $platform/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $out/repair_input.spef
}
summary $reports/eco_repair_before.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $reports/eco_repair_before_hold.rpt

set worst_setup [expr {min([sta::worst_slack_scene slow max], [sta::worst_slack_scene fast max])}]
set worst_hold [expr {min([sta::worst_slack_scene slow min], [sta::worst_slack_scene fast min])}]
set slew_violations [sta::max_slew_violation_count]
puts "eco: $slew_violations pins over their slew limit as extracted"
if {$worst_setup >= 0 && $worst_hold >= 0 && $slew_violations == 0} {
  puts "eco: timing met as routed, nothing to repair"
  file copy -force $out/route.odb $out/repair.odb
  exit
}
set slew_pins {}
if {$slew_violations > 0} {
  set slew_pins [slew_nets $reports/eco_repair_slew.rpt]
}

# What each routed net was routed to
set keys [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set keys [$net getName] [net_pins_key $net]
  }
}
set masters [cell_masters]

# Repair, with the fill out so that new and larger cells find room. The
# margins are the route stage's. The nets that the repair changes are timed
# on the placement estimate, every other net as extracted; the estimate comes
# after the fill is out (with the fill in, the repeater pass stopped on
# EST-0104, inconsistent parasitics).
remove_fillers
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $out/repair_input.spef
}
repeat_long_nets $slew_pins
repair_timing -setup -hold -setup_margin 10 -hold_margin 12 -max_buffer_percent 10 \
  -skip_buffer_removal -skip_gate_cloning -verbose
legalize_changed $masters ""

# Wires and guides as in the route stage, which routed this bank clean:
# every signal net loses its wires, except clock nets whose pins are as they
# were, and a full global route gives every net its guides. Runs of this
# stage with the extraction in its session and an incremental global route
# (guides for the changed nets only) stood at 66,000 violations after three
# passes.
set changed 0
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set moved [expr {![dict exists $keys $name] || [dict get $keys $name] ne [net_pins_key $net]}]
  if {$moved} {
    incr changed
  }
  if {[$net getWire] ne "NULL" && ($moved || [$net getSigType] ne "CLOCK")} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "eco: $changed nets changed in repair, $unrouted nets lose their wires"
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$top_layer $::env(ROUTE_ADJUSTMENT)
global_route -allow_congestion -congestion_iterations 30 -congestion_report_file $reports/eco_repair_congestion.rpt

filler_placement [fill_cells]
check_placement
global_connect

# Should a kept clock net still be broken for the router (DRT-0206), every
# clock net loses its wires, and the route runs once more on a new full
# global route.
if {[catch {route_with_retry $reports/eco_repair_drc.rpt} message]} {
  if {![string match *DRT-0206* $message]} {
    error $message
  }
  set cleared 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "eco: $cleared clock nets lose their wires after DRT-0206"
  global_route -allow_congestion -congestion_iterations 30
  route_with_retry $reports/eco_repair_drc.rpt
}
check_antennas -report_file $reports/eco_repair_antenna.rpt

write_db $out/repair.odb
