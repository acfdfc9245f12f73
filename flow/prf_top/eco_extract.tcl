# Parasitics of the routed top, for the ECO stage (eco.tcl)
# Extraction runs in a session of its own, since it drops the router's
# patches from the wires in memory and the ECO stage keeps the wires of every
# net that it does not change (as flow/eco/extract.tcl does for the bank).
set previous_stage route
set corners {slow SS}
source $::env(FLOW_COMMON)/open.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco_input.spef
