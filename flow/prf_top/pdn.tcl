# Power grid: rails, M7 straps, and the M8 and M9 mesh that the bumps feed
set previous_stage pins
source $::env(FLOW_COMMON)/open.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails and straps
# M7 carries the issue register's outputs south over the channels, so its
# straps stay narrow. The mesh pitch sets the top's share of the drop.
set strap_pitch $::env(TOP_STRAP_PITCH)
set mesh_pitch $::env(TOP_MESH_PITCH)
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$strap_pitch / 2 - 0.544}] \
  -pitch $strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing [expr {$mesh_pitch / 2 - 1.6}] \
  -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {$mesh_pitch / 2 - 1.6}] \
  -pitch $mesh_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7}
add_pdn_connect -grid core -layers {M7 M8}
# Default via arrays break the V6 and V8 spacing rules.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Banks: supply pins on M6, reached from the M7 straps
set halo $::env(TOP_BLOCK_HALO)
define_pdn_grid -macro -cells prf_bank -name bank -voltage_domains CORE \
  -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078

# Rename: supply pins on M5, reached by M6 straps of the top's own over
# the block, where no bus of the top runs on M6.
define_pdn_grid -macro -cells prf_rename -name rename -voltage_domains CORE \
  -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid rename -layer M6 -width 0.288 -spacing [expr {$strap_pitch / 2 - 0.288}] \
  -pitch $strap_pitch -offset 1.0
add_pdn_connect -grid rename -layers {M5 M6}
add_pdn_connect -grid rename -layers {M6 M7} -cut_pitch 0.078

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $out/pdn.odb
