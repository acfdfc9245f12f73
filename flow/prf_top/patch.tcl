# Last repairs on the routed top, as an ECO that keeps every wire it does
# not touch: the threshold-voltage swaps that swap.tcl found, a buffer on
# each net still over the slew limit or too slow at a partition's input,
# and hold margin on the paths that the top's own timing reads better than
# flat timing does, and the setup that the ECO stage's route lost. The
# changed nets get guides from a global route here and their wires from
# patch_route.tcl, in a session of its own.
set previous_stage eco
source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_LEVEL_DIR)/partition_views.tcl
source $::env(FLOW_LEVEL_DIR)/extracted.tcl
source $::env(FLOW_COMMON)/place_setup.tcl
source $::env(FLOW_LEVEL_DIR)/move_out.tcl
source $::env(FLOW_LEVEL_DIR)/repair.tcl
source $::env(FLOW_LEVEL_DIR)/strap_blockages.tcl
source $::env(FLOW_COMMON)/eco_nets.tcl
source $::env(FLOW_COMMON)/slew_nets.tcl
source $::env(FLOW_COMMON)/vt_swap.tcl
source $::env(FLOW_LEVEL_DIR)/groups.tcl
source $::env(FLOW_LEVEL_DIR)/patch_margins.tcl
set reports $out/reports
file mkdir $reports

# Faster flavors for the drivers of nets over the slew limit as routed
# (table from swap.tcl). A flavor has its cell's outline and pins, so the
# wires and their extraction stay as they were.
apply_vt_swaps $out/vt_swaps.tsv
global_connect

read_top_sdc
read_extracted $out/swap_input.spef
timing_summary $reports/patch_before.rpt
set slew_pins [slew_nets $reports/patch_slew.rpt]
puts "patch: [llength $slew_pins] pins over the slew limit after the swaps"

# Slew at the partitions' inputs
# The partitions' timing views give their inputs no slew limit, so the
# top's timing leaves the slew there unchecked, though the net goes on to a
# cell inside the partition under the 320 ps limit. On the final of commit
# 7242b1c, five of the 2,390 partition inputs read 280 ps or more at SS (up
# to 320.7 ps at u_bank2/req_free_row[4]). Those over the ECO stage's
# 280 ps target get the repeater pass as well.
set partition_slew_limit 280
set partition_slew_pins {}
foreach entry [partition_input_slews $partition_slew_limit] {
  lassign $entry inst_name term slew
  lappend partition_slew_pins [list $inst_name $term]
  puts [format "patch: %s/%s at %.1f ps" $inst_name $term $slew]
}
puts "patch: [llength $partition_slew_pins] partition inputs over $partition_slew_limit ps"

# Hold margin where the top reads better than flat timing
# On the top built on commit e8ab1b3, flat timing (make flat) read hold at
# FF 7.4 and 8.5 ps worse than the top on paths into u_bank2's write data
# (-6.9 against +0.5 ps, -1.4 against +7.1 ps), where the top times the
# bank on its Liberty view, and 6.7 ps worse on the path from the input
# port rr2_ready (-3.0 against +3.7 ps), whose budget flat timing takes
# from the whole design's mean clock arrival. Those paths get 15 ps of hold
# margin over the SDC's: the partitions' inputs through their clock pins,
# and the registers at the end of input ports' paths under that margin
# through theirs. A clock uncertainty set on a pin stands in place of the
# clock's for the checks clocked through it.
set boundary_margin 15
set sdc_text [exec cat $::env(SDC_FILE)]
if {![regexp {set_clock_uncertainty -hold ([0-9.]+) \[get_clocks clk\]} $sdc_text -> sdc_hold]} {
  error "patch: no hold uncertainty of clk in $::env(SDC_FILE)"
}
set hold_uncertainty [expr {$sdc_hold + $boundary_margin}]
set margin_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set clock_pins [get_pins -quiet -filter "is_clock==1" [$inst getName]/*]
    if {[llength $clock_pins] != 1} {
      error "patch: [llength $clock_pins] clock pins on [$inst getName]"
    }
    lappend margin_pins {*}$clock_pins
  }
}
set partitions [llength $margin_pins]
set port_paths [find_timing_paths -path_delay min -from [all_inputs] -slack_max $boundary_margin \
  -group_path_count 100000 -endpoint_path_count 1]
set registers [dict create]
foreach path $port_paths {
  set endpoint [get_property $path endpoint]
  if {[llength [get_ports -quiet [get_full_name $endpoint]]] > 0} {
    puts [format "patch: input path to the output port %s, hold slack %.1f ps, left to the SDC's margin" \
      [get_full_name $endpoint] [get_property $path slack]]
    continue
  }
  set clock_pins [get_pins -quiet -of_objects [get_cells -of_objects $endpoint] -filter "is_clock==1"]
  if {[llength $clock_pins] != 1} {
    error "patch: [llength $clock_pins] clock pins on the cell of [get_full_name $endpoint]"
  }
  dict set registers [get_full_name $clock_pins] 1
  puts [format "patch: input path %s -> %s, hold slack %.1f ps" [get_full_name [get_property $path startpoint]] \
    [get_full_name $endpoint] [get_property $path slack]]
}
foreach name [dict keys $registers] {
  lappend margin_pins [get_pins $name]
}
puts "patch: $hold_uncertainty ps of hold uncertainty on $partitions partitions' clock pins and\
  [dict size $registers] registers' clock pins"

# Margins that sign-off and flat timing need (patch_margins.tcl), found on
# the extracted parasitics: the late gated branches of port registers go
# to SLVT here, ahead of the record of the nets' pins, since a flavor swap
# changes no wire; the clock leaves and hold buffers are added after it.
# Port register skew: 50 ps at SS against sign-off's 62.5 ps. Clock slew:
# 60 ps at SS (TT reads 0.92 to 0.93 of it) against sign-off's 60 ps at
# TT, sinks grouped within 30 um, groups over 20 um from their driver.
# Input hold: 12 ps at FF, one BUFx2 (about 8 ps at FF) a step. Output
# hold: 30 ps at FF, for flat timing's later reference (about 21 ps).
# Only where setup has 100 ps to give.
speed_late_gated_branches 50
set wide_clock_plan [find_wide_clock_leaves 60 30 20]
set input_hold_plan [find_input_hold_endpoints 12 8 100]
set output_hold_plan [find_output_hold_ports 30 8 100]

# Repair
# No global route runs during the repair, as in the ECO stage: an incremental
# one stopped on GRT-0703 in a setup repair there. The changed nets get
# their guides from a global route once the repair is done.
set top_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$top_layer $::env(TOP_ROUTE_ADJUSTMENT)

set keys [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set keys [$net getName] [net_pins_key $net]
  }
}
set masters [cell_masters]
remove_fillers
split_wide_clock_leaves $wide_clock_plan
add_hold_buffers $input_hold_plan $output_hold_plan BUFx2_ASAP7_75t_R
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $out/swap_input.spef
}
set_clock_uncertainty -hold $hold_uncertainty $margin_pins
timing_summary $reports/patch_margin.rpt
if {[llength $slew_pins] + [llength $partition_slew_pins] > 0} {
  repeat_long_nets [concat $slew_pins $partition_slew_pins]
}

# Setup
# The ECO stage repairs setup on the placement estimate of the nets that it
# changes and then routes the whole top again, so the routed top can miss
# setup where the new route differs from that estimate. On the top of
# 25e6558 it read -267.0 ps at SS with scan_en low (652 endpoints), worst
# behind u_rename/req_bank[4], whose net was routed to 85 fF.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 5 -max_buffer_percent 20
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0 -max_buffer_percent 5
timing_summary $reports/patch_margin_repaired.rpt
add_strap_blockages $block
legalize_changed $masters "" {move_out_of_partitions [ord::get_db_block]}
remove_strap_blockages $block

# Clock buffers left without a sink
# The leaf split can move every sink of a driver to its copies. That driver
# and its net are taken out, so that no net of one pin keeps the guides of
# its old route (DRT-0222 on the top of 25e6558).
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set iterms [$net getITerms]
  set name [$net getName]
  if {[llength $iterms] != 1 || ![dict exists $keys $name] || [dict get $keys $name] eq [net_pins_key $net]} {
    continue
  }
  set iterm [lindex $iterms 0]
  if {![$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  puts "patch: [$inst getName] lost every sink and is taken out with $name"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# Nets whose pins changed or moved lose their wires
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $keys $name] || [dict get $keys $name] ne [net_pins_key $net]} {
    incr changed
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "patch: $changed nets changed"
global_route -allow_congestion -verbose

# Timing on the SDC's own margins, the changed nets on their estimate
unset_clock_uncertainty -hold $margin_pins
timing_summary $reports/patch_repaired.rpt
set channel [open $out/patch_changed.txt w]
puts $channel $changed
close $channel
write_db $out/patch_repaired.odb
