# Port pins at the places of the committed pin table
set previous_stage blocks
source $::env(FLOW_COMMON)/open.tcl

set die [$block getDieArea]
set die_width [expr {[$die dx] / 1e3}]
set die_height [expr {[$die dy] / 1e3}]

# Pin table
set slots {N {} S {}}
set handle [open $::env(TOP_PIN_TABLE)]
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line name edge layer slot
  dict lappend slots $edge [list $slot $name $layer]
}
close $handle

# M5 tracks, on which every pin is centred
proc on_track {x} {
  return [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
}

# North edge
# The pins spread evenly over the edge, between the side margins, and
# alternate between two and three tracks apart.
set margin $::env(TOP_SIDE_MARGIN)
set north [lsort -integer -index 0 [dict get $slots N]]
set count [llength $north]
set spacing [expr {($die_width - 2 * $margin) / $count}]
if {$spacing < 0.096} {
  error "pins: $count pins need [expr {$count * 0.096}] um of the north edge"
}
set previous -1.0
foreach entry $north {
  lassign $entry slot name layer
  set x [on_track [expr {$margin + ($slot + 0.5) * $spacing}]]
  if {$x - $previous < 0.095} {
    error "pins: $name closer than two tracks to its neighbour"
  }
  set previous $x
  place_pin -pin_name $name -layer $layer -location [list $x $die_height] \
    -pin_size {0.024 0.384} -force_to_die_boundary -placed_status
}

# South edge
# The clock slot lands on the centre line; the others keep 1 um apart.
set south [lsort -integer -index 0 [dict get $slots S]]
set clock_slot [lindex [lsearch -index 1 -inline $south clk] 0]
foreach entry $south {
  lassign $entry slot name layer
  set x [on_track [expr {$die_width / 2 + ($slot - $clock_slot) * 1.008}]]
  place_pin -pin_name $name -layer $layer -location [list $x 0] \
    -pin_size {0.024 0.384} -force_to_die_boundary -placed_status
}

set unplaced {}
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$term getName]
  }
}
if {[llength $unplaced] > 0} {
  error "pins: [llength $unplaced] ports without a place in the table, first [lindex $unplaced 0]"
}

write_db $out/pins.odb
