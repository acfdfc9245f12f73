# Map macros: one row along the north edge of the core, entries west to east
set previous_stage floorplan
source $::env(FLOW_COMMON)/open.tcl

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / 1e3}]
set core_top [expr {[$core yMax] / 1e3}]
set core_width [expr {[$core dx] / 1e3}]

# Macro k holds map entries 4k to 4k+3 of every warp. The macros are spread
# evenly, each with its pin edge (west in R0) facing a channel of select
# logic. The bottom edge sits on the 48 nm M4 grid, so that the macro pins
# are on tracks.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [$inst getName] $inst]
  }
}
set pitch [expr {$core_width / [llength $macros]}]
set index 0
foreach entry [lsort -dictionary -index 0 $macros] {
  set macro [lindex $entry 1]
  set width [expr {[[$macro getMaster] getWidth] / 1e3}]
  set height [expr {[[$macro getMaster] getHeight] / 1e3}]
  set x [expr {$pitch * ($index + 0.5) - $width / 2}]
  set x [expr {$core_left + round($x / 0.054) * 0.054}]
  set y [expr {floor(($core_top - $height) / 0.048) * 0.048}]
  place_macro -macro_name [$macro getName] -location [list $x $y] -orientation R0
  incr index
}

# Rows around the macros, welltaps and endcaps
set vt_tag [string map {VT ""} [lindex $::env(ASAP7_USE_VT) 0]]
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_$vt_tag \
  -endcap_master TAPCELL_ASAP7_75t_$vt_tag \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)

write_db $out/macros.odb
