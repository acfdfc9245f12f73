# Netlist, scan flops and the outline that the partitions' abstracts set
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

# Partition sizes
proc block_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master == "NULL" || ![$master isBlock]} {
    error "floorplan: no abstract for $name"
  }
  return [list [expr {[$master getWidth] / 1e3}] [expr {[$master getHeight] / 1e3}]]
}
lassign [block_size prf_bank] bank_width bank_height
lassign [block_size prf_rename] rename_width rename_height

# Stripes, south to north
# Block corners sit on a 1.728 um grid in x, common to the sites and the M4
# to M7 tracks, so that the partitions' pins stay on the top's tracks. In y
# they sit on a grid of eight rows (2.16 um), which the M4 tracks share, so
# that the side pins on M4 stay on tracks too. On rows alone the side pins
# lay half a track off, and the detailed router found no access to one pin
# of each partition (DRT-0073).
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}
set x_grid 1.728
set row 0.27
set y_grid 2.16
set channel $::env(TOP_CHANNEL)
set margin $::env(TOP_SIDE_MARGIN)

set bank_pitch [snap_up [expr {$bank_width + $channel}] $x_grid]
set row_width [expr {3 * $bank_pitch + $bank_width}]
set die_width [snap_up [expr {max($row_width, $rename_width) + 2 * $margin}] $x_grid]
set west_x [expr {floor(($die_width - $row_width) / 2 / $x_grid) * $x_grid}]
set rename_x [expr {floor(($die_width - $rename_width) / 2 / $x_grid) * $x_grid}]

set south_y [snap_up $::env(TOP_SOUTH_STRIP) $y_grid]
set bank_y [snap_up [expr {$south_y + $rename_height + $channel}] $y_grid]
set bank_top [expr {$bank_y + $bank_height}]

# The north strip takes what the aspect ratio leaves.
set die_height [snap_up [expr {$die_width / $::env(TOP_ASPECT)}] $row]
set north_height [expr {$die_height - $bank_top}]
if {$north_height < 20} {
  error "floorplan: the aspect ratio leaves a north strip of [format %.2f $north_height] um"
}

# Horizontal tracks that the crossing buses can take in the north strip.
# M2 has seven tracks a row, one of them under the rail; M4 and M6 follow
# their pitches.
set tracks_per_um [expr {6 / $row + 1 / 0.048 + 1 / 0.064}]
set crossing $::env(TOP_CROSSING_WIRES)

puts [format "floorplan: bank %.3f x %.3f um, rename %.3f x %.3f um" \
  $bank_width $bank_height $rename_width $rename_height]
puts [format "floorplan: die %.3f x %.3f um, aspect %.3f" \
  $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "floorplan: side margins %.3f and %.3f um, channels %.3f um" \
  $west_x [expr {$die_width - $west_x - $row_width}] [expr {$bank_pitch - $bank_width}]]
puts [format "floorplan: south strip 0 to %.2f, south stripe to %.2f, channel to %.2f, banks to %.2f, north strip %.2f um" \
  $south_y [expr {$south_y + $rename_height}] $bank_y $bank_top $north_height]
puts [format "floorplan: %d crossing wires on %.0f tracks of M2, M4 and M6 (%.0f%%)" \
  $crossing [expr {$tracks_per_um * $north_height}] [expr {100.0 * $crossing / ($tracks_per_um * $north_height)}]]

# Rows stay clear of the south and north edges by more than a port pin's
# depth (0.384 um). The grid's via stacks from M2 to M7 put M5 metal on the
# outermost rail, and with the rows one row in, that metal shorted the edge
# pins on M5.
set edge [expr {$::env(TOP_EDGE_ROWS) * $row}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $edge $die_width [expr {$die_height - $edge}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# The plan, kept in the database for the later stages and the check
set plan {}
for {set bank 0} {$bank < 4} {incr bank} {
  lappend plan u_bank$bank [list [expr {$west_x + $bank * $bank_pitch}] $bank_y R0]
}
lappend plan u_rename [list $rename_x $south_y R0]
odb::dbStringProperty_create $block top_plan $plan
odb::dbStringProperty_create $block top_stripes [list \
  south_strip [list 0 $south_y] south_stripe [list $south_y [expr {$south_y + $rename_height}]] \
  banks [list $bank_y $bank_top] north_strip [list $bank_top $die_height]]

write_db $out/floorplan.odb
