# Bank macros: one row along the south edge of the core, lanes west to east
set previous_stage floorplan
source $::env(FLOW_COMMON)/open.tcl

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / 1e3}]
set core_bottom [expr {[$core yMin] / 1e3}]
set core_width [expr {[$core dx] / 1e3}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [$inst getName] $inst]
  }
}
set macros [lsort -dictionary -index 0 $macros]
set orientations $::env(MACRO_ORIENTATIONS)
if {[llength $orientations] != [llength $macros]} {
  error "macros: [llength $macros] macros but [llength $orientations] orientations"
}

# Macro m holds row bits [128m+127:128m], so the row runs west to east in
# lane order. A macro's pins are on its west edge in R0 and its east edge in
# MY. Each pin edge gets an equal share of the free width, so that two pin
# edges facing each other share a channel of twice that, and the backs of
# a pair abut. Each left edge is rounded up to the site grid, which costs
# up to one site a macro.
set macro_width 0.0
foreach entry $macros {
  set macro_width [expr {$macro_width + [[[lindex $entry 1] getMaster] getWidth] / 1e3}]
}
set share [expr {($core_width - $macro_width) / [llength $macros] - 0.054}]
set x $core_left
foreach entry $macros orientation $orientations {
  set macro [lindex $entry 1]
  set width [expr {[[$macro getMaster] getWidth] / 1e3}]
  if {$orientation eq "R0"} {
    set x [expr {$x + $share}]
  }
  set left [expr {ceil($x / 0.054 - 1e-6) * 0.054}]
  place_macro -macro_name [$macro getName] -location [list $left $core_bottom] -orientation $orientation
  set box [$macro getBBox]
  puts [format "macros: %s %s at x %.3f to %.3f" [$macro getName] $orientation \
    [expr {[$box xMin] / 1e3}] [expr {[$box xMax] / 1e3}]]
  set x [expr {$left + $width}]
  if {$orientation eq "MY"} {
    set x [expr {$x + $share}]
  }
}

# Rows around the macros, welltaps and endcaps
set vt_tag [string map {VT ""} [lindex $::env(ASAP7_USE_VT) 0]]
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_$vt_tag \
  -endcap_master TAPCELL_ASAP7_75t_$vt_tag \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)

write_db $out/macros.odb
