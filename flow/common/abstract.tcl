# Abstract of a routed level for the top: signal pins, supply straps, and
# obstructions over the whole outline on the level's own layers
set out $::env(FLOW_OUT)
set level $::env(LEVEL)
read_db $out/final.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set scale [$block getDbUnitsPerMicron]

write_abstract_lef -bloat_occupied_layers $out/abstract.lef

# Obstructions
# The writer covers only the box of the shapes it finds, so the margins
# would stay open, and it covers the pins. Each layer from M1 to the
# level's top layer is obstructed over the die instead, less a strip of
# 0.6 um along the pins of that layer, so that the top's router reaches
# every pin from outside.
set clearance [expr {round(0.6 * $scale)}]
set strips {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      if {$y1 == [$die yMax]} {
        set edge north
        set strip [list [expr {$x0 - $clearance}] [expr {$y1 - $clearance}] [expr {$x1 + $clearance}] $y1]
      } elseif {$y0 == [$die yMin]} {
        set edge south
        set strip [list [expr {$x0 - $clearance}] $y0 [expr {$x1 + $clearance}] [expr {$y0 + $clearance}]]
      } elseif {$x0 == [$die xMin]} {
        set edge west
        set strip [list $x0 [expr {$y0 - $clearance}] [expr {$x0 + $clearance}] [expr {$y1 + $clearance}]]
      } elseif {$x1 == [$die xMax]} {
        set edge east
        set strip [list [expr {$x1 - $clearance}] [expr {$y0 - $clearance}] $x1 [expr {$y1 + $clearance}]]
      } else {
        error "abstract: pin [$bterm getName] is not on the die's edge"
      }
      # One strip an edge and layer, from the first pin to the last
      set key "$layer $edge"
      if {[dict exists $strips $key]} {
        lassign [dict get $strips $key] a0 b0 a1 b1
        set strip [list [expr {min($a0, [lindex $strip 0])}] [expr {min($b0, [lindex $strip 1])}] \
          [expr {max($a1, [lindex $strip 2])}] [expr {max($b1, [lindex $strip 3])}]]
      }
      dict set strips $key $strip
    }
  }
}

# Rectangle minus rectangle, as up to four rectangles
proc subtract {rects cut} {
  lassign $cut c0 d0 c1 d1
  set result {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$c0 >= $x1 || $c1 <= $x0 || $d0 >= $y1 || $d1 <= $y0} {
      lappend result $rect
      continue
    }
    if {$d0 > $y0} {
      lappend result [list $x0 $y0 $x1 $d0]
    }
    if {$d1 < $y1} {
      lappend result [list $x0 $d1 $x1 $y1]
    }
    set low [expr {max($y0, $d0)}]
    set high [expr {min($y1, $d1)}]
    if {$c0 > $x0} {
      lappend result [list $x0 $low $c0 $high]
    }
    if {$c1 < $x1} {
      lappend result [list $c1 $low $x1 $high]
    }
  }
  return $result
}

set top_layer [string range $::env(MAX_ROUTING_LAYER) 1 end]
set obstructions "  OBS\n"
for {set number 1} {$number <= $top_layer} {incr number} {
  set rects [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
  dict for {key strip} $strips {
    if {[lindex $key 0] eq "M$number"} {
      set rects [subtract $rects $strip]
    }
  }
  append obstructions "    LAYER M$number ;\n"
  foreach rect $rects {
    append obstructions [format "      RECT %.3f %.3f %.3f %.3f ;\n" \
      {*}[lmap value $rect {expr {$value / double($scale)}}]]
  }
}
append obstructions "  END\nEND $level\n\nEND LIBRARY\n"

set channel [open $out/abstract.lef]
set text [read $channel]
close $channel
set start [string first "\n  OBS\n" $text]
if {$start < 0} {
  error "abstract: no OBS section in the written abstract"
}
set channel [open $out/$level.lef w]
puts -nonewline $channel "[string range $text 0 $start]$obstructions"
close $channel
puts "abstract: $out/$level.lef, obstructions on M1 to M$top_layer, [dict size $strips] pin strips"
