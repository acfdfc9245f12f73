# Netlist, scan flops, core outline, rows and tracks
source $::env(FLOW_COMMON)/open.tcl

read_verilog $out/synth.v
link_design $level
set block [ord::get_db_block]

source $::env(FLOW_COMMON)/scan.tcl

# Tie cells
# Synthesis leaves one tie cell for all constant pins; give each load its own.
set vt_tag [string map {VT ""} [lindex $::env(ASAP7_USE_VT) 0]]
foreach {cell port} [list TIEHIx1_ASAP7_75t_$vt_tag H TIELOx1_ASAP7_75t_$vt_tag L] {
  set lib_cell [lindex [get_lib_cells $cell] 0]
  repair_tie_fanout -separation 0.5 [get_name [get_property $lib_cell library]]/$cell/$port
}

# Areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline
# The die and core are fixed numbers in the level's settings, so that a
# change in synthesized area never moves the pins or the top's floorplan.
set die $::env(DIE_AREA)
set core $::env(CORE_AREA)
set core_area [expr {([lindex $core 2] - [lindex $core 0]) * ([lindex $core 3] - [lindex $core 1])}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area [expr {[lindex $core 2] - [lindex $core 0]}] [expr {[lindex $core 3] - [lindex $core 1]}] \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

write_db $out/floorplan.odb
