# The threshold-voltage swaps for the final stage (flow/common/vt_swap.tcl),
# for slew, setup and hold, found on the top's extracted parasitics after
# its ECO stage. The database
# is not written.
set previous_stage eco
source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_LEVEL_DIR)/partition_views.tcl
source $::env(FLOW_COMMON)/slew_nets.tcl
source $::env(FLOW_COMMON)/vt_swap.tcl
set reports $out/reports
file mkdir $reports

set ::flow_scan_enable_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/swap_input.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/swap_input.spef
}
# The SDC again, now that the wires are extracted: its port budgets take
# as reference the register whose clock arrival is nearest the mean when
# it is read, and before extraction that register is another one.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
# Setup is judged with scan_en held low, hold with it free
find_vt_swaps $reports/swap $out/vt_swaps.tsv \
  {{set_case_analysis 0 [get_ports scan_en]} {unset_case_analysis [get_ports scan_en]}}
