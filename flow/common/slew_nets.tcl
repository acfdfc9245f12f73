# Pins over the slew limit as extracted, for the repair stages of the
# partitions and the ECOs, as {instance pin} (a port as {"" port}). The
# report's pin names carry no escapes. The nets are looked up again when
# they are repaired (slew_pin_nets), since repair_design may have put a
# buffer into a net by then: in the rename partition it moved the far loads
# of a map write-data net behind a new buffer, and the repeater pass, given
# the net by name, then worked on the short part that was left.
proc slew_nets {file} {
  report_check_types -max_slew -violators > $file
  set block [ord::get_db_block]
  set insts [dict create]
  foreach inst [$block getInsts] {
    dict set insts [string map {\\ ""} [$inst getName]] $inst
  }
  set pins {}
  set channel [open $file]
  set violated 0
  set parsed 0
  while {[gets $channel line] >= 0} {
    if {[string match {*VIOLATED*} $line]} {
      incr violated
    }
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      continue
    }
    if {[regexp {^(.+)/([^/]+)$} $pin -> name term]} {
      if {![dict exists $insts $name]} {
        error "slew_nets: no instance $name for slew violation at $pin"
      }
      set inst [dict get $insts $name]
      if {[$inst findITerm $term] eq "NULL"} {
        error "slew_nets: no pin $term on $name for slew violation"
      }
      lappend pins [list [$inst getName] $term]
    } else {
      if {[$block findBTerm $pin] eq "NULL"} {
        error "slew_nets: no port $pin for slew violation"
      }
      lappend pins [list "" $pin]
    }
    incr parsed
  }
  close $channel
  if {$parsed != $violated} {
    error "slew_nets: $violated violations in $file, $parsed of them read"
  }
  return $pins
}

# The signal nets that the pins from slew_nets are on now, each once.
# Clock nets are the tree's and stay as built. A pin whose cell is gone
# is left out.
proc slew_pin_nets {pins} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach pin $pins {
    lassign $pin inst_name term
    if {$inst_name eq ""} {
      set net [[$block findBTerm $term] getNet]
    } else {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        continue
      }
      set net [[$inst findITerm $term] getNet]
    }
    if {$net ne "NULL" && [$net getSigType] ne "CLOCK"} {
      dict set nets [$net getName] 1
    }
  }
  return [dict keys $nets]
}

# A net that the repeater pass left as it was: its own estimate had the net
# under the limit (a rename write-data net read 471 ps at SS as extracted,
# with its loads at most 31 um apart). The loads farther from the driver
# than half the farthest one get a buffer of their own, at the midpoint
# between the driver and their centre. Returns the buffer's name, or an
# empty string for a net without a placed driver or without loads.
proc split_far_loads {net_name buffer_cell name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "split_far_loads: no net $net_name"
  }
  set driver_xy {}
  set loads {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      lassign [[$iterm getInst] getLocation] x y
    }
    if {[$iterm isOutputSignal]} {
      set driver_xy [list $x $y]
    } elseif {[$iterm isInputSignal]} {
      lappend loads [list $iterm $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set box [$bterm getBBox]
      set driver_xy [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {$driver_xy eq {} || [llength $loads] == 0} {
    return ""
  }
  lassign $driver_xy driver_x driver_y
  set farthest 0
  foreach load $loads {
    lassign $load - x y
    set farthest [expr {max($farthest, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  set far_pins {}
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign $load iterm x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $farthest / 2} {
      lappend far_pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      incr sum_x $x
      incr sum_y $y
    }
  }
  set count [llength $far_pins]
  set scale [$block getDbUnitsPerMicron]
  set x [expr {($driver_x + $sum_x / $count) / 2.0 / $scale}]
  set y [expr {($driver_y + $sum_y / $count) / 2.0 / $scale}]
  insert_buffer -buffer_cell $buffer_cell -net [sta::find_net $net_name] -load_pins $far_pins \
    -location [list $x $y] -buffer_name $name -net_name ${name}_net
  puts [format "split_far_loads: %s, %d of %d loads beyond %.1f um behind %s at (%.1f, %.1f)" $net_name \
    $count [llength $loads] [expr {$farthest / 2.0 / $scale}] $name $x $y]
  return $name
}

# The repeater pass on the nets that the pins from slew_nets are on now,
# then split_far_loads on each net that it left as it was. Returns the
# count of cells added.
proc repeat_long_nets {slew_pins} {
  set block [ord::get_db_block]
  set long_nets [slew_pin_nets $slew_pins]
  set before [llength [$block getInsts]]
  set split 0
  set split_cell BUFx6f_ASAP7_75t_[string map {VT ""} [lindex $::env(ASAP7_USE_VT) 0]]
  foreach name $long_nets {
    set pins [llength [[$block findNet $name] getITerms]]
    rsz::repair_net_cmd [sta::find_net $name] [sta::distance_ui_sta 50] 20 0
    if {[llength [[$block findNet $name] getITerms]] == $pins
        && [split_far_loads $name $split_cell slew_split_$split] ne ""} {
      incr split
    }
  }
  set added [expr {[llength [$block getInsts]] - $before}]
  puts "slew: [llength $long_nets] nets over the slew limit as extracted, $added cells added, $split of them on nets that the repeater pass left as they were"
  return $added
}
