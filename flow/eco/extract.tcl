# Parasitics of the routed ECO bank, for the repair stage (repair.tcl)
# Extraction runs in a session of its own, since it drops the router's
# patches from the wires in memory, and the repair stage keeps the clock
# nets' wires. With the extraction in the repair's session, the router found
# those wires broken (DRT-0206, checkConnectivity) after a first pass that
# ended with 55,906 violations, against 6,075 in the route stage.
set previous_stage route
source $::env(FLOW_COMMON)/open.tcl
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/repair_input.spef
