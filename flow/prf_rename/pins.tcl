# Rename pins: packet and release reports on the north edge with the clock
# in the middle, responses on the west edge, requests on the east edge,
# reset and scan on the south edge
set previous_stage macros
source $::env(FLOW_COMMON)/open.tcl
suppress_message PPL 70

set die [$block getDieArea]
set core [$block getCoreArea]
set left [expr {[$core xMin] / 1e3}]
set right [expr {[$core xMax] / 1e3}]
set centre [expr {($left + $right) / 2}]
set top [expr {[$die yMax] / 1e3}]

proc place_row {names from to y} {
  set pitch [expr {($to - $from) / [llength $names]}]
  set x [expr {$from + $pitch / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer $::env(PIN_LAYER) -location [list $x $y] \
      -pin_size {0.024 0.192} -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

proc place_column {names x from to} {
  set pitch [expr {($to - $from) / [llength $names]}]
  set y [expr {$from + $pitch / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer $::env(SIDE_PIN_LAYER) -location [list $x $y] \
      -pin_size {0.192 0.024} -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
}

set packet {}
set west {}
set east {}
set south {}
for {set bank 0} {$bank < 4} {incr bank} {
  set release($bank) {}
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^rel_(\w+)\[(\d+)\]$} $name -> field bit]} {
    set bank [expr {[string match *valid $field] ? $bit : $bit / 8}]
    lappend release($bank) $name
  } elseif {[string match in_* $name]} {
    lappend packet $name
  } elseif {[string match rsp_* $name]} {
    lappend west $name
  } elseif {[string match req_* $name]} {
    lappend east $name
  } elseif {$name ne "clk"} {
    lappend south $name
  }
}

# North: the packet around the clock at ten M5 tracks, the release reports
# of banks 0 and 1 west of it and of banks 2 and 3 east of it
set packet [lsort -dictionary $packet]
set half [expr {[llength $packet] / 2}]
set packet_pitch 0.48
set packet_width [expr {([llength $packet] + 1) * $packet_pitch}]
set packet_west [expr {$centre - $packet_width / 2}]
set packet_east [expr {$centre + $packet_width / 2}]
place_row [lrange $packet 0 [expr {$half - 1}]] $packet_west [expr {$centre - $packet_pitch / 2}] $top
place_pin -pin_name clk -layer $::env(PIN_LAYER) -location [list $centre $top] \
  -pin_size {0.024 0.192} -force_to_die_boundary
place_row [lrange $packet $half end] [expr {$centre + $packet_pitch / 2}] $packet_east $top
place_row [concat [lsort -dictionary $release(0)] [lsort -dictionary $release(1)]] $left $packet_west $top
place_row [concat [lsort -dictionary $release(2)] [lsort -dictionary $release(3)]] $packet_east $right $top

# Sides over the height of the core
set bottom [expr {[$core yMin] / 1e3}]
set core_top [expr {[$core yMax] / 1e3}]
place_column [lsort -dictionary $west] [expr {[$die xMin] / 1e3}] $bottom $core_top
place_column [lsort -dictionary $east] [expr {[$die xMax] / 1e3}] $bottom $core_top

# South: reset and scan in the centre at ten M5 tracks
set south [lsort -dictionary $south]
set south_width [expr {[llength $south] * 0.48}]
place_row $south [expr {$centre - $south_width / 2}] [expr {$centre + $south_width / 2}] [expr {[$die yMin] / 1e3}]

write_db $out/pins.odb
