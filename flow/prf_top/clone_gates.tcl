# Clock gate clones
# Fourteen gates of the top (write buffers, writeback ports, read-return
# stages) each clock about 520 registers spread over up to 450 um. The tree
# below such a gate is long, and its delay read 60 ps later at global route
# than on the placement estimate, so hold missed across thousands of
# paths. Each gate with more than 80 registers is therefore cloned, one
# copy for each group of at most 80 registers by location, at the group's
# centre, with the clock, enable and test enable of the original. A gate
# whose registers span more than 100 um in half-perimeter is cloned too:
# gen_queue[1]'s head gate clocked registers 190 um apart, which the tree
# reached 250 ps after the registers' mean.
set clone_size 80
set clone_span [expr {100 * [$block getDbUnitsPerMicron]}]
set cloned 0
set clones 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set output [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $iterm $x $y]
    }
  }
  set groups [split_by_location $loads $clone_size $clone_span]
  if {[llength $groups] < 2} {
    continue
  }
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone_$index"]
      set net [odb::dbNet_create $block "[$output getName]_clone_$index"]
      $net setSigType CLOCK
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      [$copy findITerm GCLK] connect $net
      foreach load $group {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $net
      }
      incr clones
    }
    set x 0
    set y 0
    foreach load $group {
      incr x [lindex $load 1]
      incr y [lindex $load 2]
    }
    $copy setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $copy setPlacementStatus PLACED
    incr index
  }
  incr cloned
}
global_connect
puts "clock gates: $cloned cloned into $clones copies of at most $clone_size registers and 100 um each"
