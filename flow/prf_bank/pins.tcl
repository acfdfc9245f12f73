# Bank pins: lane data and the read-return and write controls on the north
# edge, requests and releases low on the west and east edges
set previous_stage macros
source $::env(FLOW_COMMON)/open.tcl
suppress_message PPL 70

set die [$block getDieArea]
set core [$block getCoreArea]
set top [expr {[$die yMax] / 1e3}]
set left [expr {[$core xMin] / 1e3}]
set right [expr {[$core xMax] / 1e3}]
set centre [expr {($left + $right) / 2}]

proc place_row {names from to} {
  set pitch [expr {($to - $from) / [llength $names]}]
  set x [expr {$from + $pitch / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer $::env(PIN_LAYER) -location [list $x $::top] \
      -pin_size {0.024 0.192} -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

proc place_column {names x from pitch} {
  set y $from
  foreach name $names {
    place_pin -pin_name $name -layer $::env(SIDE_PIN_LAYER) -location [list $x $y] \
      -pin_size {0.192 0.024} -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
}

set north {}
set west {}
set east {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(rr|wr)_} $name]} {
    if {![string match *_data* $name]} {
      lappend north $name
    }
  } elseif {[regexp {^(req_|scan_en|scan_in)} $name]} {
    lappend west $name
  } elseif {$name ne "clk"} {
    lappend east $name
  }
}

# North controls in the centre at a pitch of three tracks, the clock in the
# middle of them
set north [lsort -dictionary $north]
set half [expr {[llength $north] / 2}]
set control_pitch 0.144
set control_width [expr {([llength $north] + 1) * $control_pitch}]
place_row [lrange $north 0 [expr {$half - 1}]] [expr {$centre - $control_width / 2}] [expr {$centre - $control_pitch / 2}]
place_pin -pin_name clk -layer $::env(PIN_LAYER) -location [list $centre $top] \
  -pin_size {0.024 0.192} -force_to_die_boundary
place_row [lrange $north $half end] [expr {$centre + $control_pitch / 2}] [expr {$centre + $control_width / 2}]

# Lane L carries wr_data and rr_data bits [32L+31:32L], interleaved bit by
# bit. The lanes share what the controls leave of the width.
set lane_width [expr {($right - $left - $control_width) / 16}]
for {set lane 0} {$lane < 16} {incr lane} {
  set names {}
  for {set bit [expr {32 * $lane}]} {$bit < 32 * $lane + 32} {incr bit} {
    lappend names "wr_data\[$bit\]" "rr_data\[$bit\]"
  }
  set from [expr {$left + $lane * $lane_width}]
  if {$lane >= 8} {
    set from [expr {$from + $control_width}]
  }
  place_row $names $from [expr {$from + $lane_width}]
}

# Sides, from just above the south edge of the core at six M4 tracks
set bottom [expr {[$core yMin] / 1e3 + 1}]
place_column [lsort -dictionary $west] [expr {[$die xMin] / 1e3}] $bottom 0.288
place_column [lsort -dictionary $east] [expr {[$die xMax] / 1e3}] $bottom 0.288

write_db $out/pins.odb
