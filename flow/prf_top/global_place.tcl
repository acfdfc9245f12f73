# Global placement of the top's cells between the partitions, clock gate
# clones, then scan stitching
set previous_stage pdn
source $::env(FLOW_COMMON)/open.tcl
source $platform/setRC.tcl

source $::env(FLOW_LEVEL_DIR)/strap_blockages.tcl
add_strap_blockages [ord::get_db_block]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_placement -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

source $::env(FLOW_LEVEL_DIR)/groups.tcl
source $::env(FLOW_LEVEL_DIR)/clone_gates.tcl
source $::env(FLOW_LEVEL_DIR)/stitch.tcl

write_db $out/global_place.odb
