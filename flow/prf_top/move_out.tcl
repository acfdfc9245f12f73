# Cells inside a partition
# Repair buffers along the straight line between pins, also across a bank,
# and legalising would move each cell to the nearest edge. No layer of the
# top crosses a bank from east to west, so each cell goes to a long side of
# its partition, after every repair. A repeater moved to a short end would
# leave the whole length of the partition unbuffered, and the next repair
# would put a new one into the partition again.
#
# The cells of one chain inside a partition move together, to the side that
# keeps the chain's nets shortest. Chosen cell by cell, neighbours of one
# chain ended up on either side of u_bank2, and their nets crossed the bank.
# A cell within a few microns of a short end, such as a hold buffer at a
# bank's north pins, leaves through that end instead.
proc net_span {net} {
  set x0 {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    if {$x0 eq {}} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      continue
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  if {$x0 eq {}} {
    return 0
  }
  return [expr {$x1 - $x0 + $y1 - $y0}]
}

proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets $net
    }
  }
  return $nets
}

proc move_out_of_partitions {block} {
  set clearance [expr {round(($::env(TOP_BLOCK_HALO) + 0.5) * [$block getDbUnitsPerMicron])}]

  # A long side less than the halo and 4 um from the core's edge (the outer
  # sides of u_bank0 and u_bank3) takes no cell: once the taps and the strap
  # blockages are out, its strip holds no buffer, and legalising found no
  # site within reach of a repeater moved there.
  set core [$block getCoreArea]
  set narrow [expr {round(($::env(TOP_BLOCK_HALO) + 4) * [$block getDbUnitsPerMicron])}]
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend partitions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # Cells inside, with the two places on the long sides
  set end_band [expr {5 * [$block getDbUnitsPerMicron]}]
  set places [dict create]
  set owner [dict create]
  set ends 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    lassign [$inst getLocation] x y
    set index 0
    foreach partition $partitions {
      lassign $partition x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        if {$y1 - $y0 > $x1 - $x0 && min($y - $y0, $y1 - $y) < $end_band} {
          $inst setLocation $x [expr {$y - $y0 < $y1 - $y ? $y0 - $clearance : $y1 + $clearance}]
          incr ends
        } elseif {$y1 - $y0 <= $x1 - $x0 && min($x - $x0, $x1 - $x) < $end_band} {
          $inst setLocation [expr {$x - $x0 < $x1 - $x ? $x0 - $clearance : $x1 + $clearance}] $y
          incr ends
        } elseif {$y1 - $y0 > $x1 - $x0} {
          set low [list [expr {$x0 - $clearance}] $y]
          set high [list [expr {$x1 + $clearance}] $y]
          if {$x0 - [$core xMin] < $narrow} {
            set low $high
          } elseif {[$core xMax] - $x1 < $narrow} {
            set high $low
          }
          dict set places $inst [list $low $high]
        } else {
          set low [list $x [expr {$y0 - $clearance}]]
          set high [list $x [expr {$y1 + $clearance}]]
          if {$y0 - [$core yMin] < $narrow} {
            set low $high
          } elseif {[$core yMax] - $y1 < $narrow} {
            set high $low
          }
          dict set places $inst [list $low $high]
        }
        dict set owner $inst $index
      }
      incr index
    }
  }

  # Chains: cells of one partition joined by a net
  set chains {}
  set seen [dict create]
  dict for {inst -} $places {
    if {[dict exists $seen $inst]} {
      continue
    }
    set chain {}
    set queue [list $inst]
    dict set seen $inst 1
    while {[llength $queue]} {
      set queue [lassign $queue current]
      lappend chain $current
      foreach net [signal_nets $current] {
        foreach iterm [$net getITerms] {
          set other [$iterm getInst]
          if {[dict exists $places $other] && ![dict exists $seen $other]
              && [dict get $owner $other] == [dict get $owner $inst]} {
            dict set seen $other 1
            lappend queue $other
          }
        }
      }
    }
    lappend chains $chain
  }

  # Side of each chain
  foreach chain $chains {
    set nets [dict create]
    foreach inst $chain {
      foreach net [signal_nets $inst] {
        dict set nets $net 1
      }
    }
    set best {}
    foreach side {0 1} {
      foreach inst $chain {
        $inst setLocation {*}[lindex [dict get $places $inst] $side]
      }
      set length 0
      foreach net [dict keys $nets] {
        incr length [net_span $net]
      }
      if {$best eq {} || $length < [lindex $best 0]} {
        set best [list $length $side]
      }
    }
    foreach inst $chain {
      $inst setLocation {*}[lindex [dict get $places $inst] [lindex $best 1]]
    }
  }
  puts "repeaters: $ends moved out at an end of a partition, [dict size $places] to its sides in [llength $chains] chains"
  route_around_partitions $block
}

# Nets across a bank
# A net can still have pins on both long sides of a bank, away from its ends,
# when its own pins lie there (a scan enable branch between two channels).
# The global router does not look far enough for the way round and crosses
# the bank on a layer that the bank takes. The pins on the side away from
# the driver are put behind two buffers at the corners of the bank's nearer
# end, so that each of the nets runs straight along a channel or an end.
proc pin_centre_um {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Before the tree, the clock port's net and the gates' outputs are still
# typed as signals. Led round a bank, they kept two data buffers inside the
# tree (12 registers 100 ps late).
proc clock_load {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc route_around_partitions {block} {
  set scale [$block getDbUnitsPerMicron]
  set clearance [expr {round(($::env(TOP_BLOCK_HALO) + 0.5) * $scale)}]
  set band [expr {5 * $scale}]
  set vt_tag [string map {VT ""} [lindex $::env(ASAP7_USE_VT) 0]]
  set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_$vt_tag]
  set banks {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box getDY] > [$box getDX]} {
      lappend banks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [clock_load $net]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [list $iterm {*}[pin_centre_um $iterm] [$iterm isOutputSignal]]
    }
    foreach bank $banks {
      lassign $bank x0 y0 x1 y1
      set sides [dict create west {} east {}]
      set driver {}
      foreach pin $pins {
        lassign $pin iterm x y output
        set side {}
        if {$y > $y0 + $band && $y < $y1 - $band} {
          if {$x < $x0} {
            set side west
          } elseif {$x > $x1} {
            set side east
          }
        }
        if {$side ne ""} {
          dict lappend sides $side [list $iterm $y]
        }
        if {$output} {
          set driver $side
        }
      }
      if {![llength [dict get $sides west]] || ![llength [dict get $sides east]]} {
        continue
      }
      if {$driver eq "west"} {
        set far east
      } elseif {$driver eq "east"} {
        set far west
      } else {
        set far [expr {[llength [dict get $sides west]] < [llength [dict get $sides east]] ? "west" : "east"}]
      }
      set north 0
      set south 0
      foreach entry [concat [dict get $sides west] [dict get $sides east]] {
        incr north [expr {$y1 - [lindex $entry 1]}]
        incr south [expr {[lindex $entry 1] - $y0}]
      }
      set y [expr {$north < $south ? $y1 + $clearance : $y0 - $clearance}]
      set near_x [expr {$far eq "east" ? $x0 - $clearance : $x1 + $clearance}]
      set far_x [expr {$far eq "east" ? $x1 + $clearance : $x0 - $clearance}]
      set input $net
      foreach x [list $near_x $far_x] {
        set index 0
        while {[$block findInst around_$index] ne "NULL"} {
          incr index
        }
        set buffer [odb::dbInst_create $block $master around_$index]
        set around [odb::dbNet_create $block around_${index}_net]
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $around
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set input $around
      }
      foreach entry [dict get $sides $far] {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $around
      }
      incr added
      break
    }
  }
  puts "repeaters: $added nets led round a bank"
}
