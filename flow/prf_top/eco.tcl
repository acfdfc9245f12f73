# Setup, hold and slew repair on the routed top, timed on the parasitics
# that eco_extract.tcl extracted in a session of its own. Every signal net
# then loses its wires and gets guides from a global route of the whole
# top, for the detailed route in eco_route.tcl.
set previous_stage route
source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_LEVEL_DIR)/partition_views.tcl
source $::env(FLOW_COMMON)/place_setup.tcl
source $::env(FLOW_LEVEL_DIR)/move_out.tcl
source $::env(FLOW_LEVEL_DIR)/repair.tcl
source $::env(FLOW_LEVEL_DIR)/extracted.tcl
source $::env(FLOW_COMMON)/eco_nets.tcl
set reports $out/reports
file mkdir $reports

# The SPEF, then the SDC again (read_extracted): the port budgets take as
# reference the register whose clock arrival is nearest the mean when it is
# read, and before extraction that register is another one.
read_top_sdc
read_extracted $out/eco_input.spef
file delete $out/eco_repaired.odb

# The repair works to 280 ps against the 320 ps slew limit. The reroute
# after it took 23 pins past the limit (up to 376 ps), on scan flops'
# outputs, whose SDFHx1 has no stronger size and was SLVT already.
set_max_transition 280 [current_design]
timing_summary $reports/eco_before.rpt
set slew_violations [sta::max_slew_violation_count]
puts "eco: $slew_violations pins over their slew limit"

# A top that meets timing as routed passes through unchanged, if its route
# stage left no marker (that stage stops the router early, route.tcl).
set route_report $out/reports/route_drc.rpt
if {![file exists $route_report]} {
  error "eco: no DRC report of the route stage ($route_report)"
}
set route_markers [regexp -all -line {^violation type:} [exec cat $route_report]]
puts "eco: the route stage left $route_markers markers"
if {![needs_repair] && $slew_violations == 0 && $route_markers == 0} {
  puts "eco: timing met as routed, nothing to repair"
  file copy -force $out/route.odb $out/eco.odb
  exit
}

source $::env(FLOW_COMMON)/slew_nets.tcl
set slew_pins [slew_nets $reports/eco_slew.rpt]

# What each routed net was routed to, and each cell's master
set keys [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set keys [$net getName] [net_pins_key $net]
  }
}
set masters [cell_masters]

# Repair
# No global route runs during the repair: an incremental one stopped on
# GRT-0703 (no segment at a pin) in the setup repair's first pass, on the
# tops of 3416636 and 2ab946c. Fill comes out first: the placement estimate
# then stands for the nets that the repair changes (with the fill in, it
# stopped on EST-0104), and the extracted wires for every other net. The
# nets over the slew limit are repaired one by one on that estimate, which
# had them under the limit, so each gets repeaters every 50 um and a slew
# margin of 20%, or a buffer for its far loads where that pass leaves it as
# it was.
set top_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$top_layer $::env(TOP_ROUTE_ADJUSTMENT)
remove_fillers
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $out/eco_input.spef
}
repeat_long_nets $slew_pins
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 5 -max_buffer_percent 20
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
source $::env(FLOW_LEVEL_DIR)/strap_blockages.tcl
add_strap_blockages $block
legalize_changed $masters "" {move_out_of_partitions [ord::get_db_block]}
remove_strap_blockages $block
timing_summary $reports/eco_repaired.rpt

# Every signal net then loses its wires and gets new guides from a global
# route of the whole top, by resistance as in the global route stage, and
# eco_route.tcl routes the top again from those guides. Keeping the wires
# of the nets that the repair left alone did not serve: the legalizer puts
# the new repeaters and hold buffers over those wires, and on the top of
# 2ab946c the router stopped at 968 markers (543 shorts, most between a new
# net and a kept one, in the rows over the banks' north edges) and took
# none of them away in 60 passes. The route stage, from guides alone,
# left 9 markers after seven passes.
set changed 0
set unwired 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $keys $name] || [dict get $keys $name] ne [net_pins_key $net]} {
    incr changed
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
puts "eco: $changed nets changed in repair; $unwired nets lose their wires"
estimate_parasitics -placement
global_route -allow_congestion -congestion_iterations 30 -congestion_report_file $reports/eco_congestion.rpt \
  -resistance_aware -verbose

# The detailed route runs in a session of its own (eco_route.tcl): with the
# timer's extracted parasitics loaded, the router reached 46.7 GB in its
# seventh pass once and was killed.
write_db $out/eco_repaired.odb
