# Timing repair and routing of the patched bank
set previous_stage patch
source $::env(FLOW_COMMON)/open.tcl
source $::env(PRF_ROOT)/flow/eco/nets.tcl
set reports $out/reports
file mkdir $reports
set top_layer $::env(MAX_ROUTING_LAYER)

set ::flow_scan_enable_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQN*}
source $platform/setRC.tcl

proc summary {file} {
  set channel [open $file w]
  foreach corner {slow fast} {
    puts $channel [format "%s: setup WNS %.1f ps, TNS %.0f ps, hold WNS %.1f ps" $corner \
      [expr {[sta::worst_slack_scene $corner max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e12}] \
      [expr {[sta::worst_slack_scene $corner min] * 1e12}]]
  }
  close $channel
  puts [exec cat $file]
}

# Parasitics: the signed-off extraction, and a placement estimate for the
# new nets
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $out/start.spef
}
summary $reports/eco_before.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 1 > $reports/eco_before_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $reports/eco_before_hold.rpt

# Repair
# Buffers of the signed-off level stay, so that its cells keep their places.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
# The placement estimate read the new write_valid net at 318 ps at SS, and
# extraction at 329 ps against the limit of 320, hence the margin. Note that
# a net whose pins changed keeps its signed-off SPEF entry, which lacks the
# new pins and read that net at 162 ps, so the margin does not reach it yet.
repair_design -slew_margin 5
repair_timing -setup -hold -setup_margin 10 -hold_margin 12 -max_buffer_percent 10 \
  -skip_buffer_removal -skip_gate_cloning -verbose

# Unchanged cells are held in legalization, so only new and resized ones move.
set held {}
set resized 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $masters $name]} {
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      incr resized
      continue
    }
    if {![string match eco_* $name]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "eco: $resized cells resized in repair"
summary $reports/eco_repaired.rpt

# Wires of the nets whose pins changed or moved since the start
set start_keys [dict create]
set channel [open $out/start_nets.tsv]
while {[gets $channel line] >= 0} {
  lassign [split $line "\t"] name key
  dict set start_keys $name $key
}
close $channel
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  if {![dict exists $start_keys $name] || [dict get $start_keys $name] ne [net_pins_key $net]} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: $rerouted routed nets lose their wires"

# Guides for every net. The incremental global route covers only the nets
# changed in its own session, and the router leaves a net without guides
# unrouted, which left the 615 new nets open.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$top_layer $::env(ROUTE_ADJUSTMENT)
global_route -allow_congestion -congestion_iterations 30 -congestion_report_file $reports/eco_congestion.rpt

# Fill again, then the router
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

# The router stopped once on DRT-1231, a pin without an access point, on the
# scan enable of an entry flop that the ECO did not touch. The nets of the
# pins that it names lose their wires too, and it runs again.
set tries 0
while {[catch {detailed_route -output_drc $reports/eco_drc.rpt -verbose 1} message]} {
  if {![string match *DRT-1231* $message] || [incr tries] > 3} {
    error $message
  }
  set channel [open $::env(ECO_ROUTE_LOG)]
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+)/(\w+) does not have} [read $channel]]
  close $channel
  foreach {- inst_name pin} $pins {
    set net [[[$block findInst $inst_name] findITerm $pin] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      puts "eco: [$net getName] loses its wires after DRT-1231"
    }
  }
}
check_antennas -report_file $reports/eco_antenna.rpt

write_db $out/route.odb
