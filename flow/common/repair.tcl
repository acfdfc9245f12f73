# Setup and hold repair on the routed level, timed on extracted parasitics
set previous_stage route
source $::env(FLOW_COMMON)/open.tcl
set reports $out/reports
file mkdir $reports
set top_layer $::env(MAX_ROUTING_LAYER)

set ::flow_scan_enable_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQN*}

# Parasitics of the routed wires
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/repair_input.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/repair_input.spef
}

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
summary $reports/repair_before.rpt

# A level that meets timing and its slew target as routed passes through
# unchanged, since the router would route it all again. The routed database
# is copied as it is: extraction drops the router's patches from the one in
# memory, and a rename partition written from it broke corner spacing at
# 13,984 places.
set worst_setup [expr {min([sta::worst_slack_scene slow max], [sta::worst_slack_scene fast max])}]
set worst_hold [expr {min([sta::worst_slack_scene slow min], [sta::worst_slack_scene fast min])}]
set slew_violations [sta::max_slew_violation_count]
puts "repair: $slew_violations pins over their slew limit"
if {$worst_setup >= 0 && $worst_hold >= 0 && $slew_violations == 0} {
  puts "repair: timing met as routed, nothing to repair"
  file copy -force $out/route.odb $out/repair.odb
  exit
}

# Nets over the slew limit as extracted. repair_design works on its own
# view of the wires and left a few of them over the limit (a rename map
# write-data net driven from 118 um away reached 342 ps at SS), so the net
# that each such pin is on after repair_design gets repeaters every 50 um
# with a slew margin of 20%. A net that this pass leaves as it was gets a
# buffer for its far loads (split_far_loads in slew_nets.tcl).
source $::env(FLOW_COMMON)/slew_nets.tcl
set slew_pins {}
if {$slew_violations > 0} {
  set slew_pins [slew_nets $reports/repair_slew.rpt]
}

# Repair
# Fill comes out so that new and larger cells find room. The margins cover
# the difference between the repair's estimate for changed nets and the
# extracted wires, and the few picoseconds by which a block's hold reads
# worse in flat timing than alone.
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$top_layer $::env(ROUTE_ADJUSTMENT)
global_route -start_incremental
repair_design
repeat_long_nets $slew_pins
repair_timing -setup -hold -setup_margin 10 -hold_margin 12 -max_buffer_percent 10 -verbose
detailed_placement
check_placement -verbose

# Every signal net loses its wires and is routed again from its guides. The
# router starts from its first pass over the whole level anyway, and with the
# old wires in place it stopped on a broken net (checkConnectivity) and
# crashed.
set rerouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "repair: $rerouted nets lose their wires"
global_route -end_incremental -congestion_report_file $reports/repair_congestion.rpt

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
detailed_route -output_drc $reports/repair_drc.rpt -verbose 1
check_antennas -report_file $reports/repair_antenna.rpt

write_db $out/repair.odb
