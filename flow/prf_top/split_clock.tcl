# Clock nets whose sinks lie far apart
# The builder's clusters are not bounded in size: one leaf of
# gen_queue[1]'s head gate drove registers at x = 120 to 170 um and at
# x = 300 to 310 um from one buffer at x = 123 um, and after global route
# its far registers' clock pins read 600 ps of slew at SS (limit 320).
# A clock net whose sinks (pins other than clock buffers' inputs) span
# more than the limit in half-perimeter is cut in halves along the longer
# side until each part is within it, and each part gets a clock buffer at
# its centre, driven from the net. add_buffer is balance.tcl's and
# split_by_location groups.tcl's.
proc split_wide_clock_nets {limit_um tag} {
  set block [ord::get_db_block]
  set limit [expr {round($limit_um * [$block getDbUnitsPerMicron])}]
  set nets 0
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        lassign [$inst getLocation] x y
      }
      lappend sinks [list $iterm $x $y]
    }
    if {[llength $sinks] < 2} {
      continue
    }
    set groups [split_by_location $sinks [llength $sinks] $limit]
    if {[llength $groups] < 2} {
      continue
    }
    incr nets
    foreach group $groups {
      set x 0
      set y 0
      foreach sink $group {
        incr x [lindex $sink 1]
        incr y [lindex $sink 2]
      }
      set count [llength $group]
      set output [add_buffer clock_split_${tag}$added [expr {$x / $count}] [expr {$y / $count}] $net]
      foreach sink $group {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $output
      }
      incr added
    }
  }
  puts "cts: $nets clock nets with sinks over $limit_um um apart, $added clock buffers added"
}
