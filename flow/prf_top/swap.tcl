# Threshold-voltage swaps (flow/common/vt_swap.tcl) for slew, setup and
# hold, found on the top's extracted parasitics: after its ECO stage, for
# patch.tcl (table vt_swaps.tsv), and with SWAP_STAGE=patch after the
# patch's route, for final.tcl (vt_swaps_patch.tsv). The database is not
# written.
set swap_stage eco
if {[info exists ::env(SWAP_STAGE)]} {
  set swap_stage $::env(SWAP_STAGE)
}
set swap_names {eco {swap swap_input.spef vt_swaps.tsv} patch {swap_patch patch_swap_input.spef vt_swaps_patch.tsv}}
if {![dict exists $swap_names $swap_stage]} {
  error "swap: no swap pass after stage $swap_stage"
}
lassign [dict get $swap_names $swap_stage] report_prefix spef_name table_name
set previous_stage $swap_stage
source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_LEVEL_DIR)/partition_views.tcl
source $::env(FLOW_LEVEL_DIR)/extracted.tcl
source $::env(FLOW_COMMON)/slew_nets.tcl
source $::env(FLOW_COMMON)/vt_swap.tcl

# No hold swaps here. Each candidate cell's setup slack is read with scan_en
# set and taken back, which times the whole top again every time: on the top
# of 25e6558 the hold pass on 20 endpoints was still running after 30
# minutes. The patch's hold buffers repair those endpoints.
rename vt_timing_swaps flow_vt_timing_swaps
proc vt_timing_swaps {swaps setup_case} {
  flow_vt_timing_swaps $swaps $setup_case 3 10.0 30.0 0
}
set reports $out/reports
file mkdir $reports

read_top_sdc
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$spef_name
read_extracted $out/$spef_name
# Flat timing's margin on clock-gate enables from input ports
# Flat timing (make flat) counts the port budgets from the mean clock
# arrival of every register, the partitions' included, and reads input
# paths about 16 ps worse at SS than the top does (release run: the
# enable of u_writeback.gen_port[1]'s clock gate from wb1_valid, +10.6 ps
# at sign-off, -5.9 ps flat). The swaps see those paths against 25 ps of
# extra setup uncertainty at the gates that they end on.
set flat_input_margin 25
set sdc_text [exec cat $::env(SDC_FILE)]
if {![regexp {set_clock_uncertainty -setup ([0-9.]+) \[get_clocks clk\]} $sdc_text -> sdc_setup]} {
  error "swap: no setup uncertainty of clk in $::env(SDC_FILE)"
}
set_case_analysis 0 [get_ports scan_en]
set gate_clock_pins [dict create]
foreach path [find_timing_paths -path_delay max -from [all_inputs] -slack_max $flat_input_margin \
    -group_path_count 100000 -endpoint_path_count 1] {
  set endpoint [get_property $path endpoint]
  set cell [get_cells -quiet -of_objects $endpoint]
  if {$cell eq "" || ![string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "is_clock==1"] {
    dict set gate_clock_pins [get_full_name $pin] $pin
    puts [format "swap: gate enable %s from %s at %.1f ps, %s ps more setup uncertainty" [get_full_name $endpoint] \
      [get_full_name [get_property $path startpoint]] [get_property $path slack] $flat_input_margin]
  }
}
unset_case_analysis [get_ports scan_en]
if {[dict size $gate_clock_pins]} {
  set_clock_uncertainty -setup [expr {$sdc_setup + $flat_input_margin}] [dict values $gate_clock_pins]
}

# Setup is judged with scan_en held low, hold with it free
find_vt_swaps $reports/$report_prefix $out/$table_name \
  {{set_case_analysis 0 [get_ports scan_en]} {unset_case_analysis [get_ports scan_en]}} 2 10.0
