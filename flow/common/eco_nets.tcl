# Procedures that the stages of the bank's ECO and the top's ECO stage share

# What a net's wires were routed to: its pins, with their cells' masters and places
proc net_pins_key {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

proc summary {file} {
  set channel [open $file w]
  foreach corner {slow fast} {
    puts $channel [format "%s: setup WNS %.1f ps, TNS %.0f ps, hold WNS %.1f ps" $corner \
      [expr {[sta::worst_slack_scene $corner max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e12}] \
      [expr {[sta::worst_slack_scene $corner min] * 1e12}]]
  }
  close $channel
  puts [exec cat $file]
}

# Each cell's master, to tell resized cells from kept ones after a repair
proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Unchanged cells are held in legalization, so only new and resized ones,
# and those whose names match free_pattern, move. A prepare script runs
# ahead of the legalizer (the top's moves cells out of the partitions).
proc legalize_changed {masters free_pattern {prepare ""}} {
  set held {}
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $masters $name]} {
      if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr resized
        continue
      }
      if {$free_pattern eq "" || ![string match $free_pattern $name]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
  }
  if {$prepare ne ""} {
    uplevel #0 $prepare
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  puts "eco: $resized cells resized in repair"
}

proc fill_cells {} {
  set cells {}
  foreach vt $::env(ASAP7_USE_VT) {
    set tag [string map {VT ""} $vt]
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      lappend cells ${cell}_ASAP7_75t_$tag
    }
  }
  return $cells
}

# Router
# On DRT-1231 the nets of the named pins lose their wires and the router runs
# again. The pins are read from the router's own output, because the Tcl
# error carries only the message id and the log file is not flushed yet.
proc route_with_retry {drc_report} {
  set block [ord::get_db_block]
  set tries 0
  while {1} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {![string match *DRT-1231* $message] || [incr tries] > 3} {
      error $message
    }
    set cleared 0
    foreach {- inst_name pin} [regexp -all -inline {DRT-1231\] Pin (\S+)/(\w+) does not have} $output] {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "eco: DRT-1231 names $inst_name/$pin, which is not in the database"
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
        puts "eco: [$net getName] loses its wires after DRT-1231"
      }
    }
    if {$cleared == 0} {
      error "eco: DRT-1231 on pins whose nets have no wires, so a retry would stop the same way"
    }
  }
}
