# Power grid: rails, M7 straps, and the M8 and M9 mesh that the bumps feed
set previous_stage pins
source $::env(FLOW_COMMON)/open.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails and straps
# M7 carries the issue register's outputs south over the channels, so its
# straps stay narrow. The M8 and M9 mesh sets the top's share of the drop.
# Its straps are as wide as the deck's wide-metal spacing of 1 um allows
# at this pitch, because those layers have about the sheet resistance of
# M7. They run to the die's edge, so that the edge rows of bumps land.
set strap_pitch $::env(TOP_STRAP_PITCH)
set mesh_pitch $::env(TOP_MESH_PITCH)
set mesh_width $::env(TOP_MESH_WIDTH)
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$strap_pitch / 2 - 0.544}] \
  -pitch $strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset 2.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M7 M8}
# Default via arrays break the V6 and V8 spacing rules.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Banks: supply pins on M6, reached from the M7 straps
set halo $::env(TOP_BLOCK_HALO)
define_pdn_grid -macro -cells prf_bank -name bank -voltage_domains CORE \
  -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078

# Rename: supply pins on M5, reached by M6 straps of the top's own over
# the block, where no bus of the top runs on M6. The partition draws most
# of the die's current in a fifteenth of its area, so these straps are
# close to the deck's widest M6 (0.64 um), and the M7 straps over it are
# twice as dense as elsewhere.
define_pdn_grid -macro -cells prf_rename -name rename -voltage_domains CORE \
  -halo [list $halo $halo $halo $halo]
set rename_width $::env(TOP_RENAME_STRAP_WIDTH)
set rename_pitch $::env(TOP_RENAME_STRAP_PITCH)
add_pdn_stripe -grid rename -layer M6 -width $rename_width -spacing [expr {$rename_pitch / 2 - $rename_width}] \
  -pitch $rename_pitch -offset 1.0
add_pdn_stripe -grid rename -layer M7 -width 0.544 -spacing [expr {$::env(TOP_RENAME_M7_PITCH) / 2 - 0.544}] \
  -pitch $::env(TOP_RENAME_M7_PITCH) -offset 1.0
add_pdn_connect -grid rename -layers {M5 M6}
add_pdn_connect -grid rename -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid rename -layers {M7 M8}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $out/pdn.odb
