# Scrub-on-read patch of the signed-off bank: the cones from flow/eco/cones.py,
# placed beside their loads with every other cell held in place
set previous_stage start
set corners {slow SS}
source $::env(FLOW_COMMON)/open.tcl
set db [ord::get_db]

source $::env(FLOW_COMMON)/eco_nets.tcl

# Routed nets of the start, to find those whose pins change
set channel [open $out/start_nets.tsv w]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    puts $channel "[$net getName]\t[net_pins_key $net]"
  }
}
close $channel

# Netlist edit
set channel [open $out/eco.patch]
set added {}
set reconnected 0
set removed 0
while {[gets $channel line] >= 0} {
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    inst {
      lassign $fields - name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "eco: no master $master_name"
      }
      set inst [odb::dbInst_create $block $master $name]
      foreach {pin net_name} [lrange $fields 3 end] {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block $net_name]
        }
        [$inst findITerm $pin] connect $net
      }
      lappend added $inst
      set is_new($inst) 1
    }
    connect {
      lassign $fields - name pin net_name
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
      }
      set iterm [[$block findInst $name] findITerm $pin]
      $iterm disconnect
      $iterm connect $net
      incr reconnected
    }
    remove {
      odb::dbInst_destroy [$block findInst [lindex $fields 1]]
      incr removed
    }
  }
}
close $channel

# Nets left without any pin
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $added] cells added, $reconnected pins reconnected, $removed cells removed"

# Placement
# Each new cell goes to the mean of its loads, loads first, so that a cone
# gathers in front of the register that it feeds. A cell without placed
# loads goes to the mean of its drivers, leaving out nets of more than eight
# pins. Counted in, the multiplexer select drew all 520 bits to the middle.
proc neighbours_mean {inst side} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$iterm isOutputSignal] != ($side eq "loads")} {
      continue
    }
    if {$side eq "drivers" && [llength [$net getITerms]] > 8} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [$cell isPlaced]} {
        lassign [$cell getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
    [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

remove_fillers
foreach inst [lreverse $added] {
  set location [neighbours_mean $inst loads]
  if {$location eq {}} {
    set location [neighbours_mean $inst drivers]
  }
  if {$location eq {}} {
    set core [$block getCoreArea]
    set location [list [$core xMin] [$core yMin]]
  }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}

# Only the new cells move in legalization.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![info exists is_new($inst)]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

write_db $out/patch.odb
