# Global route of the placed top as a congestion estimate, with the usage of
# the north strip's horizontal tracks where the buses cross to their lanes
# The estimate can also be made at global placement (TOP_CONGESTION_STAGE=global_place).
set previous_stage place
if {[info exists ::env(TOP_CONGESTION_STAGE)]} {
  set previous_stage $::env(TOP_CONGESTION_STAGE)
}
source $::env(FLOW_COMMON)/open.tcl
source $platform/setRC.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set report_file $out/congestion_${previous_stage}.rpt
global_route -allow_congestion -verbose -congestion_iterations 5 \
  -congestion_report_file $report_file

# Overflow by stripe, from the gcells of the congestion report
set stripes [[odb::dbStringProperty_find $block top_stripes] getValue]
set overflow [dict create]
foreach {name span} $stripes {
  dict set overflow $name 0
}
set handle [open $report_file]
set count 0
while {[gets $handle line] >= 0} {
  if {[regexp {overflow:(\d+)} $line -> count]} {
    continue
  }
  if {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x0 y0 x1 y1]} {
    set y [expr {($y0 + $y1) / 2}]
    foreach {name span} $stripes {
      if {$y >= [lindex $span 0] && $y < [lindex $span 1]} {
        dict incr overflow $name $count
      }
    }
  }
}
close $handle
foreach {name span} $stripes {
  puts [format "congestion: %-13s %7.2f to %7.2f um, overflow %d" $name {*}$span [dict get $overflow $name]]
}

# Crossings
# Each route guide on a horizontal layer that spans a vertical line in the
# north strip is one wire across it. The tracks are the layer's within the
# strip; M2 has seven tracks a row, of which the rail takes one.
set scale [$block getDbUnitsPerMicron]
lassign [dict get $stripes north_strip] north_bottom north_top
set die [$block getDieArea]
set width [expr {[$die dx] / double($scale)}]
set lines [list [expr {$width / 4}] [expr {$width / 2}] [expr {3 * $width / 4}]]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend partitions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set crossings [dict create]
set over [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    set box [$guide getBox]
    foreach partition $partitions {
      lassign $partition x0 y0 x1 y1
      if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
        dict incr over $layer [expr {max([$box dx], [$box dy])}]
      }
    }
    if {$layer ni {M2 M4 M6}} {
      continue
    }
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]
    if {$y < $north_bottom || $y >= $north_top} {
      continue
    }
    foreach x $lines {
      set x_db [expr {round($x * $scale)}]
      if {[$box xMin] < $x_db && [$box xMax] > $x_db} {
        dict incr crossings "$layer $x"
      }
    }
  }
}
# Guides wholly inside a partition: only M7 should appear, since the
# abstracts obstruct M1 to M6 (banks) and M1 to M5 (rename).
dict for {layer length} $over {
  puts [format "over partitions: %s %.0f um of guides" $layer [expr {$length / double($scale)}]]
}

set strip [expr {$north_top - $north_bottom}]
foreach x $lines {
  set total 0
  set tracks_total 0
  foreach {layer per_um} [list M2 [expr {6 / 0.27}] M4 [expr {1 / 0.048}] M6 [expr {1 / 0.064}]] {
    set used [expr {[dict exists $crossings "$layer $x"] ? [dict get $crossings "$layer $x"] : 0}]
    set tracks [expr {int($strip * $per_um)}]
    incr total $used
    incr tracks_total $tracks
    puts [format "crossing: x %7.2f um, %s %5d of %5d tracks (%4.1f%%)" $x $layer $used $tracks \
      [expr {100.0 * $used / $tracks}]]
  }
  puts [format "crossing: x %7.2f um, M2 M4 M6 %5d of %5d tracks (%4.1f%%)" $x $total $tracks_total \
    [expr {100.0 * $total / $tracks_total}]]
}
