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
# Overflow inside a partition's outline is counted apart, by direction.
# Vertical overflow there is the layer assignment's: it keeps a wire on M3
# or M5, which the block obstructs, instead of taking it up to M7, which is
# free. Horizontal overflow there is real, since no layer of the top runs
# east to west over a bank.
set scale [$block getDbUnitsPerMicron]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend partitions [list [[$inst getMaster] getName] {*}[lmap value \
      [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($scale)}}]]
  }
}
set stripes [[odb::dbStringProperty_find $block top_stripes] getValue]
set overflow [dict create Horizontal 0 Vertical 0]
set inside_nets [dict create Horizontal {} Vertical {}]
foreach {name span} $stripes {
  dict set overflow $name 0
}
set handle [open $report_file]
set count 0
set sources {}
set direction Horizontal
while {[gets $handle line] >= 0} {
  regexp {violation type: (\w+)} $line -> direction
  regexp {srcs: (.*)} $line -> sources
  if {[regexp {overflow:(\d+)} $line -> count]} {
    continue
  }
  if {![regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x0 y0 x1 y1]} {
    continue
  }
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set within 0
  foreach partition $partitions {
    lassign $partition - px0 py0 px1 py1
    if {$x > $px0 && $x < $px1 && $y > $py0 && $y < $py1} {
      set within 1
    }
  }
  if {$within} {
    dict incr overflow $direction $count
    dict set inside_nets $direction [lsort -unique [concat [dict get $inside_nets $direction] $sources]]
    continue
  }
  foreach {name span} $stripes {
    if {$y >= [lindex $span 0] && $y < [lindex $span 1]} {
      dict incr overflow $name $count
    }
  }
}
close $handle
foreach {name span} $stripes {
  puts [format "congestion: %-13s %7.2f to %7.2f um, overflow %d" $name {*}$span [dict get $overflow $name]]
}
foreach direction {Horizontal Vertical} {
  puts [format "congestion: inside partitions, %s overflow %d on %d nets" [string tolower $direction] \
    [dict get $overflow $direction] [llength [dict get $inside_nets $direction]]]
}

# Crossings
# Each route guide on a horizontal layer that spans a vertical line in the
# north strip is one wire across it. The tracks are the layer's within the
# strip; M2 has seven tracks a row, of which the rail takes one.
lassign [dict get $stripes north_strip] north_bottom north_top
set die [$block getDieArea]
set width [expr {[$die dx] / double($scale)}]
set lines [list [expr {$width / 4}] [expr {$width / 2}] [expr {3 * $width / 4}]]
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
      lassign $partition master x0 y0 x1 y1
      if {[$box xMin] >= $x0 * $scale && [$box xMax] <= $x1 * $scale \
          && [$box yMin] >= $y0 * $scale && [$box yMax] <= $y1 * $scale} {
        dict incr over "$master $layer" [expr {max([$box dx], [$box dy])}]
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
