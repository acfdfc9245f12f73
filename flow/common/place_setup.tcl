# Constraints, wire estimates and the cells that repairs may use, for placement

# The flow leaves scan_en free of case analysis, so that shift paths are
# timed and get hold repair along with the functional ones.
set ::flow_scan_enable_free 1
read_sdc $::env(SDC_FILE)

# The platform estimates clock wires at 51 ohm/um; the tree will run on M5.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQN*}
