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
set reports $out/reports
file mkdir $reports

read_top_sdc
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$spef_name
read_extracted $out/$spef_name
# Setup is judged with scan_en held low, hold with it free
find_vt_swaps $reports/$report_prefix $out/$table_name \
  {{set_case_analysis 0 [get_ports scan_en]} {unset_case_analysis [get_ports scan_en]}}
