# Slew repair on a routed database by threshold-voltage swap. The repair
# stages route the whole level again, and the router's new wires can take a
# net past the limit that it met before: the rename net _22700_ (an AO32x1
# driving two gates 28 um away) read 189.7 ps at SS as extracted before the
# repair stage and 321.7 ps after, its wire resistance up from 1.9 to
# 4.3 kOhm. A cell's RVT, LVT and SLVT layouts differ only in the implant
# layer, so the driver of such a net can be swapped to a faster flavor
# without touching a wire.
#
# The decision needs extracted parasitics, and extraction changes the
# database in memory (see repair.tcl), so one session finds the swaps and
# writes them to a table, and the final stage applies the table to the
# routed database as read.
#
# Units: every slack, floor and target here is in ps, the unit of the
# SDC that get_property and find_timing_paths report and read in. The
# floors were once written in seconds (10e-12), which made them all but
# zero: a swap could take a path's hold down to 0 ps where 10 ps was meant.

# The next faster flavor of a kit cell, or "" for an SLVT cell or a cell
# that is not the kit's
proc vt_faster {master_name} {
  if {![regexp {^(.+_ASAP7_75t_)(R|L|SL)$} $master_name -> stem vt]} {
    return ""
  }
  set next [dict get {R L L SL SL ""} $vt]
  if {$next eq ""} {
    return ""
  }
  return $stem$next
}

# The driving instance of the net that a pin from slew_nets is on, or "" for
# a clock net, a net driven from a port or a net driven by a hardened block
proc vt_pin_driver {pin} {
  set block [ord::get_db_block]
  lassign $pin inst_name term
  if {$inst_name eq ""} {
    set net [[$block findBTerm $term] getNet]
  } else {
    set net [[[$block findInst $inst_name] findITerm $term] getNet]
  }
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        return ""
      }
      return [list $inst [$iterm getMTerm]]
    }
  }
  return ""
}

# Hold slack through a pin, in ps (the SDC's unit, which get_property
# reports in), over all corners
proc vt_pin_hold {inst mterm} {
  set pin [sta::find_pin "[$inst getName]/[$mterm getName]"]
  return [get_property $pin slack_min]
}

# Swaps the drivers of the nets over the slew limit (the constraints'
# target) to faster flavors, one step a round, then repairs setup and hold
# by swaps (vt_timing_swaps, with setup_case), and writes what it kept to
# table: instance, old master, new master. A slew swap is taken back if the
# hold slack through the driver's output falls below both its value before
# and hold_floor (ps). Reports go to prefix_*.rpt.
proc find_vt_swaps {prefix table {setup_case {{} {}}} {rounds 2} {hold_floor 10.0}} {
  set db [ord::get_db]
  set swaps [dict create]
  set reverted 0
  set no_flavor 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set over [sta::max_slew_violation_count]
    puts "vt_swap: round $round, $over pins over the slew limit"
    if {$over == 0} {
      break
    }
    set drivers [dict create]
    foreach pin [slew_nets ${prefix}_slew_$round.rpt] {
      set driver [vt_pin_driver $pin]
      if {$driver ne ""} {
        dict set drivers [[lindex $driver 0] getName] $driver
      }
    }
    set swapped 0
    dict for {name driver} $drivers {
      lassign $driver inst mterm
      set old [[$inst getMaster] getName]
      set new [vt_faster $old]
      if {$new eq "" || [$db findMaster $new] eq "NULL"} {
        incr no_flavor
        continue
      }
      set hold_before [vt_pin_hold $inst $mterm]
      $inst swapMaster [$db findMaster $new]
      set hold_after [vt_pin_hold $inst $mterm]
      if {$hold_after < min($hold_before, $hold_floor)} {
        $inst swapMaster [$db findMaster $old]
        incr reverted
        puts [format "vt_swap: %s stays %s (hold %.1f ps as %s)" $name $old $hold_after $new]
        continue
      }
      if {[dict exists $swaps $name]} {
        dict set swaps $name [list [lindex [dict get $swaps $name] 0] $new]
      } else {
        dict set swaps $name [list $old $new]
      }
      incr swapped
    }
    puts "vt_swap: round $round, [dict size $drivers] drivers, $swapped swapped"
    if {$swapped == 0} {
      break
    }
  }
  set swaps [vt_timing_swaps $swaps $setup_case]
  report_check_types -max_slew -violators > ${prefix}_slew_after.rpt
  set channel [open $table w]
  dict for {name pair} $swaps {
    puts $channel [join [list $name {*}$pair] "\t"]
  }
  close $channel
  set after [sta::max_slew_violation_count]
  puts "vt_swap: [dict size $swaps] cells swapped, $reverted swaps taken back for hold,\
    $no_flavor drivers without a faster flavor, $after pins over the slew limit after"
}

# Applies a table from find_vt_swaps to the database as read
proc apply_vt_swaps {table} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set count 0
  set channel [open $table]
  while {[gets $channel line] >= 0} {
    lassign [split $line "\t"] name old new
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "apply_vt_swaps: no instance $name"
    }
    if {[[$inst getMaster] getName] ne $old} {
      error "apply_vt_swaps: $name is [[$inst getMaster] getName], the table says $old"
    }
    set master [$db findMaster $new]
    if {$master eq "NULL"} {
      error "apply_vt_swaps: no master $new"
    }
    $inst swapMaster $master
    incr count
  }
  close $channel
  puts "vt_swap: $count cells swapped to a faster flavor"
}

# The next slower flavor of a kit cell, or "" for an RVT cell
proc vt_slower {master_name} {
  if {![regexp {^(.+_ASAP7_75t_)(R|L|SL)$} $master_name -> stem vt]} {
    return ""
  }
  set next [dict get {R "" L R SL L} $vt]
  if {$next eq ""} {
    return ""
  }
  return $stem$next
}

# The cells of a timing path that drive its points, each once, as
# {instance output-mterm}, without hardened blocks and clock nets
proc vt_path_cells {path_end} {
  set block [ord::get_db_block]
  set cells {}
  set seen [dict create]
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL" || [$db_pin getSigType] eq "CLOCK"} {
      continue
    }
    set inst [$db_pin getInst]
    if {[[$inst getMaster] isBlock] || [dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    lappend cells [list $inst [$db_pin getMTerm]]
  }
  return $cells
}

# Slack through a pin, in ps: setup with the functional case analysis
# that setup_case applies, hold as the session stands
proc vt_setup_slack {inst mterm setup_case} {
  eval [lindex $setup_case 0]
  set slack [get_property [sta::find_pin "[$inst getName]/[$mterm getName]"] slack_max]
  eval [lindex $setup_case 1]
  return $slack
}

# Setup and hold repair by threshold-voltage swap, without a change of
# wires. setup_case is a pair of scripts that set and take back the
# functional case analysis for setup (the top leaves scan_en free for
# hold). Setup: the cells of each path under target at the slow corner go one
# flavor faster while the hold slack through them stays at or above the
# lesser of its value before and hold_floor. Hold: for each endpoint under
# target at the fast corner, the cell of its worst path with the most
# setup slack goes one flavor slower, if its setup slack stays at least
# setup_floor and the endpoint gains; at most max_steps swaps an endpoint.
# Both aim at a slack of target (ps), a margin for sign-off's reading.
# Returns the swaps as a dict of instance -> {old new}.
proc vt_timing_swaps {swaps setup_case {rounds 3} {hold_floor 10.0} {setup_floor 30.0} {max_steps 4}
    {target 2.0}} {
  set db [ord::get_db]
  set taken 0
  for {set round 1} {$round <= $rounds} {incr round} {
    eval [lindex $setup_case 0]
    set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 \
      -slack_max $target]
    set cells {}
    foreach path_end $ends {
      lappend cells {*}[vt_path_cells $path_end]
    }
    eval [lindex $setup_case 1]
    puts "vt_swap: setup round $round, [llength $ends] failing endpoints, [llength $cells] cells on their paths"
    if {[llength $ends] == 0} {
      break
    }
    set swapped 0
    foreach cell $cells {
      lassign $cell inst mterm
      set old [[$inst getMaster] getName]
      set new [vt_faster $old]
      if {$new eq "" || [$db findMaster $new] eq "NULL"} {
        continue
      }
      set hold_before [vt_pin_hold $inst $mterm]
      $inst swapMaster [$db findMaster $new]
      if {[vt_pin_hold $inst $mterm] < min($hold_before, $hold_floor)} {
        $inst swapMaster [$db findMaster $old]
        continue
      }
      vt_record swaps [$inst getName] $old $new
      incr swapped
    }
    puts "vt_swap: setup round $round, $swapped cells swapped faster"
    if {$swapped == 0} {
      break
    }
  }

  # Hold
  # Path ends do not outlive a change of the netlist, so the endpoints are
  # kept by name and their paths found again after each swap.
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 500 -endpoint_path_count 1 \
      -slack_max $target] {
    lappend ends [get_full_name [get_property $path_end endpoint]]
  }
  puts "vt_swap: hold, [llength $ends] failing endpoints"
  set fixed 0
  foreach endpoint_name $ends {
    for {set step 0} {$step < $max_steps} {incr step} {
      set endpoint [get_pins $endpoint_name]
      set slack [get_property $endpoint slack_min]
      if {$slack >= $target} {
        incr fixed
        break
      }
      set path [lindex [find_timing_paths -path_delay min -scenes fast -to $endpoint -group_path_count 1] 0]
      set best ""
      set best_setup $setup_floor
      foreach cell [vt_path_cells $path] {
        lassign $cell inst mterm
        set new [vt_slower [[$inst getMaster] getName]]
        if {$new eq "" || [$db findMaster $new] eq "NULL"} {
          continue
        }
        set setup [vt_setup_slack $inst $mterm $setup_case]
        if {$setup > $best_setup} {
          set best $cell
          set best_setup $setup
        }
      }
      if {$best eq ""} {
        break
      }
      lassign $best inst mterm
      set old [[$inst getMaster] getName]
      set new [vt_slower $old]
      $inst swapMaster [$db findMaster $new]
      if {[get_property [get_pins $endpoint_name] slack_min] <= $slack
          || [vt_setup_slack $inst $mterm $setup_case] < $setup_floor} {
        $inst swapMaster [$db findMaster $old]
        break
      }
      vt_record swaps [$inst getName] $old $new
      incr taken
    }
  }
  puts "vt_swap: hold, $taken cells swapped slower, $fixed of [llength $ends] endpoints met"
  return $swaps
}

# Keeps the first master of an instance and its latest one
proc vt_record {swaps_name name old new} {
  upvar 1 $swaps_name swaps
  if {[dict exists $swaps $name]} {
    set old [lindex [dict get $swaps $name] 0]
  }
  if {$old eq $new} {
    dict unset swaps $name
  } else {
    dict set swaps $name [list $old $new]
  }
}
