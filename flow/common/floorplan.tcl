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
set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]

# Outline
# The die's width is set by the stripe that the partition fills in the
# top's floorplan, and the height follows from the area.
set site_width 0.054
set row_height 0.27
set margin [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set core_width [expr {floor(($::env(DIE_WIDTH) - 2 * $margin) / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
set die [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
set core [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height]

initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

write_db $out/floorplan.odb
