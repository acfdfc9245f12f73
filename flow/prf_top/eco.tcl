# Setup, hold and slew repair on the routed top, timed on extracted
# parasitics, then the whole top routed again
set previous_stage route
source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_LEVEL_DIR)/partition_views.tcl
source $::env(FLOW_COMMON)/place_setup.tcl
source $::env(FLOW_LEVEL_DIR)/move_out.tcl
source $::env(FLOW_LEVEL_DIR)/repair.tcl
set reports $out/reports
file mkdir $reports

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Parasitics of the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco_input.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/eco_input.spef
}
timing_summary $reports/eco_before.rpt
set slew_violations [sta::max_slew_violation_count]
puts "eco: $slew_violations pins over their slew limit"

# A top that meets timing as routed passes through unchanged.
if {![needs_repair] && $slew_violations == 0} {
  puts "eco: timing met as routed, nothing to repair"
  file copy -force $out/route.odb $out/eco.odb
  exit
}

source $::env(FLOW_COMMON)/slew_nets.tcl
set long_nets [slew_nets $reports/eco_slew.rpt]

# Repair
# Fill comes out first: the repair's own estimate then stands for the nets
# that it changes (with the fill in, it stopped on EST-0104), and the
# extracted wires for every other net. The nets over the slew limit are
# repaired one by one on that estimate, which had them under the limit, so
# each gets repeaters every 50 um and a slew margin of 20%.
remove_fillers
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $out/eco_input.spef
}
set before [llength [$block getInsts]]
foreach name $long_nets {
  rsz::repair_net_cmd [sta::find_net $name] [sta::distance_ui_sta 50] 20 0
}
puts "eco: [llength $long_nets] nets over the slew limit, [expr {[llength [$block getInsts]] - $before}] cells added"
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 5 -max_buffer_percent 20
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5 -max_buffer_percent 20
move_out_of_partitions $block
detailed_placement
check_placement -verbose
timing_summary $reports/eco_repaired.rpt

# Every signal net loses its wires and is routed again, since the router
# does not take a routed design with changed nets.
set rerouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: $rerouted nets lose their wires"
set top_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$top_layer $::env(TOP_ROUTE_ADJUSTMENT)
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
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
check_antennas -report_file $reports/eco_antenna.rpt

write_db $out/eco.odb
