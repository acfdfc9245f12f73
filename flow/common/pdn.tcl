# Power grid: rails on M1 and M2, straps on M5 (and M6 where the level
# owns it), block pins on the top grid layer
set previous_stage pins
source $::env(FLOW_COMMON)/open.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
set top_layer $::env(PDN_TOP_LAYER)
define_pdn_grid -name core -voltage_domains CORE -pins $top_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set strap_pitch 5.4
set strap_offset 0.3

# Rename partition: its macros stand at one pitch along the core, with
# 4.6 um of rows between their halos. A strap pitch of a quarter of the
# macro pitch puts a VDD and VSS pair over each macro's centre and into each
# of those gaps, which 5.4 um did not (one gap's VDD rails were cut off).
if {[info exists ::env(PDN_STRAPS_ON_MACROS)] && $::env(PDN_STRAPS_ON_MACROS)} {
  set macro_count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      incr macro_count
    }
  }
  set core_width [expr {[[$block getCoreArea] dx] / 1e3}]
  set strap_pitch [expr {round($core_width / $macro_count / 4 * 1e3) / 1e3}]
  set strap_offset [expr {$strap_pitch - 0.156}]
}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
if {$top_layer eq "M6"} {
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_connect -grid core -layers {M5 M6}
}

# Macros: their supply pins are M4 bars, reached by the M5 straps above them
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $::env(MACRO_NAMES) \
  -orient {R0 R180 MX MY} -halo {2 2 2 2}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

write_db $out/pdn.odb
