# Times are in the session's units, ps (the SDC's).
# Margins that the top's own timing does not show, mended in the patch on
# the routed top (patch.tcl). Each finder runs on extracted parasitics and
# before the patch records the nets' pins; each maker changes the netlist
# after that, so that the nets it touches lose their wires and are routed
# again. Sign-off of the release run (commit e682fe2) found three misses
# that these answer:
# - port register skew 74.9 ps at SS against 5% of the period (62.5 ps):
#   34 registers behind u_response's four clock gates (ICGx1 in RVT, 69 ps
#   from a 56 ps input slew), up to 650.8 ps against a mean of 575.9 ps;
# - clock slew at TT over 60 ps on 5 pins, where one leaf buffer drives
#   registers 52 to 56 um away (63.4 ps at TT, 68.4 ps at SS as extracted);
# - hold -0.66 ps at FF from the input port rr2_ready, whose hold buffers
#   sat on the port's shared net ahead of a clock-gate enable, so that the
#   setup swaps after the patch's route sped them up again.
# Flat timing (make flat) counts the port budgets from the mean clock
# arrival of every register, the partitions' included, which lies later
# than the top's own mean: input paths there read about 16 ps less setup at
# SS, and output paths about 21 ps less hold at FF, than the top reads.
# Those margins are held here and in swap.tcl.

# Clock arrival at a pin, midway between early and late at one corner, in ps
proc margin_arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] eq $corner} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e12}]
}

# The registers' clock pins (no clock gates, no partitions), as sign-off
# counts them for the mean arrival
proc margin_register_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Clock pins of the registers on paths from input ports or to output ports
proc margin_port_register_pins {} {
  set names [dict create]
  foreach path [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    if {[llength [get_ports -quiet [get_full_name $endpoint]]]} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects [get_cells -of_objects $endpoint] -filter "is_clock==1"] {
      dict set names [get_full_name $pin] 1
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 1000000 -unique_paths_to_endpoint] {
    set startpoint [get_property $path startpoint]
    if {[llength [get_ports -quiet [get_full_name $startpoint]]]} {
      continue
    }
    dict set names [get_full_name $startpoint] 1
  }
  return $names
}

# Worst deviation of a port register's clock from the registers' mean at
# one corner: {mean worst_pin worst_deviation late_pins}, late_pins being
# those over limit (ps) late
proc port_register_skew {port_pins corner limit} {
  # The arrivals are read from the search, which a swap leaves stale until
  # timing is updated.
  sta::worst_slack_cmd max
  set arrivals [dict create]
  set sum 0.0
  foreach pin [margin_register_pins] {
    set time [margin_arrival $pin $corner]
    if {$time eq ""} {
      continue
    }
    dict set arrivals [get_full_name $pin] $time
    set sum [expr {$sum + $time}]
  }
  set mean [expr {$sum / [dict size $arrivals]}]
  set worst ""
  set worst_deviation 0.0
  set late {}
  dict for {name time} $arrivals {
    if {![dict exists $port_pins $name]} {
      continue
    }
    set deviation [expr {$time - $mean}]
    if {abs($deviation) > abs($worst_deviation)} {
      set worst $name
      set worst_deviation $deviation
    }
    if {$deviation > $limit} {
      lappend late $name
    }
  }
  return [list $mean $worst $worst_deviation $late]
}

proc margin_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Port register skew: the clock gates behind which port registers come
# later than limit (ps) against the mean at the slow corner, and the clock
# buffers between each gate and those registers, go to SLVT. A flavor has
# its cell's outline and pins, so no wire changes. A late register that no
# clock gate feeds within a few levels is reported and left.
proc speed_late_gated_branches {limit} {
  set db [ord::get_db]
  set port_pins [margin_port_register_pins]
  lassign [port_register_skew $port_pins slow $limit] mean worst deviation late
  puts [format "patch: %d port registers, mean clock arrival %.1f ps at SS, worst %s at %+.1f ps, %d over +%.1f ps" \
    [dict size $port_pins] $mean $worst $deviation [llength $late] $limit]
  set cells [dict create]
  foreach name $late {
    set net [sta::sta_to_db_net [[sta::find_pin $name] net]]
    set branch {}
    set gate ""
    for {set level 0} {$level < 6} {incr level} {
      set driver [margin_net_driver $net]
      if {$driver eq ""} {
        break
      }
      set inst [$driver getInst]
      lappend branch $inst
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set gate $inst
        break
      }
      set net [[$inst findITerm A] getNet]
    }
    if {$gate eq ""} {
      puts "patch: late port register $name has no clock gate within 6 levels, left"
      continue
    }
    foreach inst $branch {
      dict set cells [$inst getName] $inst
    }
  }
  set swapped 0
  dict for {name inst} $cells {
    set old [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(R|L)$} $old {_ASAP7_75t_SL} new]} {
      continue
    }
    set master [$db findMaster $new]
    if {$master eq "NULL"} {
      error "patch: no master $new"
    }
    $inst swapMaster $master
    puts "patch: $name $old -> $new (late gated branch)"
    incr swapped
  }
  lassign [port_register_skew $port_pins slow $limit] mean worst deviation late
  puts [format "patch: %d clock cells swapped to SLVT; worst port register %s at %+.1f ps, %d over +%.1f ps" \
    $swapped $worst $deviation [llength $late] $limit]
}

# Clock slew: sign-off judges clock pins at TT against 60 ps, and the flow
# loads SS and FF only. As extracted on the release run, TT read 0.92 to
# 0.93 times SS on the clock pins over 55 ps at TT. A clock net with a sink
# over limit (ps) at any loaded corner is split: its sinks are grouped by
# location to span at most span_um, and each group whose centre lies more
# than near_um from the driver gets a copy of the driver, fed from the
# driver's input and placed at the group's centre. The far sinks then keep
# their place in the tree and lose the long wire. Returns the plan as
# {driver_name {group_centre_x group_centre_y sink_iterm ...} ...}.
proc find_wide_clock_leaves {limit span_um near_um} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set nets [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $limit} {
      set net [sta::sta_to_db_net [$pin net]]
      dict set nets [$net getName] $net
      puts [format "patch: clock pin %s at %.1f ps" [get_full_name $pin] [get_property $pin slew_max]]
    }
  }
  set plan {}
  dict for {name net} $nets {
    set driver [margin_net_driver $net]
    if {$driver eq "" || [llength [$net getBTerms]] > 0} {
      puts "patch: clock net $name has no cell driver, left"
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
    set groups [split_by_location $sinks [llength $sinks] [expr {round($span_um * $units)}]]
    set far {}
    foreach group $groups {
      set x 0
      set y 0
      foreach sink $group {
        incr x [lindex $sink 1]
        incr y [lindex $sink 2]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($units)}]
      if {$distance > $near_um} {
        lappend far [list $x $y {*}[lmap sink $group {lindex $sink 0}]]
        puts [format "patch: clock net %s, %d sinks %.1f um from the driver" $name [llength $group] $distance]
      }
    }
    if {[llength $far]} {
      lappend plan [[$driver getInst] getName] $far
    }
  }
  return $plan
}

proc split_wide_clock_leaves {plan} {
  set block [ord::get_db_block]
  set added 0
  foreach {driver_name groups} $plan {
    set driver [$block findInst $driver_name]
    set input [[$driver findITerm A] getNet]
    foreach group $groups {
      set sinks [lassign $group x y]
      set name ${driver_name}_leaf_copy_$added
      set inst [odb::dbInst_create $block [$driver getMaster] $name]
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$inst findITerm A] connect $input
      [$inst findITerm Y] connect $net
      foreach sink $sinks {
        $sink disconnect
        $sink connect $net
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr added
    }
  }
  puts "patch: $added clock buffers copied next to far sinks"
}

# Hold of input ports: endpoints of input-port paths under margin (ps) at
# the fast corner, whose setup slack is at least setup_floor (ps), get hold
# buffers right at their own input, one for each step (ps) of the
# shortfall, at most three, so that no later swap or repair of the port's
# shared net takes the hold margin away. Returns {iterm-name count ...}.
proc find_input_hold_endpoints {margin step setup_floor} {
  # Path ends do not outlive another search, so the hold paths are read
  # out before any setup slack is asked for.
  set holds {}
  foreach path [find_timing_paths -path_delay min -from [all_inputs] -slack_max $margin \
      -group_path_count 100000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path endpoint]]
    lappend holds $name [get_property $path slack]
  }
  set plan {}
  foreach {name hold} $holds {
    if {[llength [get_ports -quiet $name]]} {
      continue
    }
    set setup [get_property [sta::find_pin $name] slack_max]
    if {![string is double -strict $setup]} {
      set setup 1e9
    }
    if {$setup < $setup_floor} {
      puts [format "patch: input hold %s at %.1f ps, setup %.1f ps, left to the repair" $name $hold $setup]
      continue
    }
    set count [expr {min(3, max(1, int(ceil(($margin - $hold) / $step))))}]
    lappend plan $name $count
    puts [format "patch: input hold %s at %.1f ps, setup %.1f ps: %d hold buffers at the pin" $name $hold $setup $count]
  }
  return $plan
}

# Hold of output ports: ports whose hold slack at the fast corner is under
# margin (ps), with setup slack at least setup_floor (ps), get hold buffers
# ahead of the cell that drives the port, as above. Returns
# {port count ...}.
proc find_output_hold_ports {margin step setup_floor} {
  set plan {}
  foreach port [all_outputs] {
    set hold [get_property $port slack_min]
    if {$hold eq "" || $hold eq "INF" || $hold >= $margin} {
      continue
    }
    set setup [get_property $port slack_max]
    if {![string is double -strict $setup]} {
      set setup 1e9
    }
    set name [get_full_name $port]
    if {$setup < $setup_floor} {
      puts [format "patch: output hold %s at %.1f ps, setup %.1f ps, left" $name $hold $setup]
      continue
    }
    set count [expr {min(3, max(1, int(ceil(($margin - $hold) / $step))))}]
    lappend plan $name $count
    puts [format "patch: output hold %s at %.1f ps, setup %.1f ps: %d hold buffers" $name $hold $setup $count]
  }
  return $plan
}

# A chain of count buffers put ahead of one input pin, next to its cell
proc hold_chain_before {iterm count master tag} {
  set block [ord::get_db_block]
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set input [$iterm getNet]
    set name margin_hold_${tag}_$index
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $iterm disconnect
    $iterm connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}

proc add_hold_buffers {input_plan output_plan master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set added 0
  set index 0
  foreach {name count} $input_plan {
    hold_chain_before [sta::sta_to_db_pin [sta::find_pin $name]] $count $master in$index
    incr added $count
    incr index
  }
  set index 0
  foreach {name count} $output_plan {
    # The cell that drives the port's net
    set net [[$block findBTerm $name] getNet]
    set driver [margin_net_driver $net]
    if {$driver eq ""} {
      error "patch: output port $name has no cell driver"
    }
    set driver_inst [$driver getInst]
    set inputs {}
    foreach iterm [$driver_inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1 || [string match *DFF* [[$driver_inst getMaster] getName]]} {
      error "patch: output port $name is driven by [$driver_inst getName] ([[$driver_inst getMaster] getName]), not a one-input buffer"
    }
    hold_chain_before [lindex $inputs 0] $count $master out$index
    incr added $count
    incr index
  }
  puts "patch: $added hold buffers at [expr {[llength $input_plan] / 2}] input endpoints and\
    [expr {[llength $output_plan] / 2}] output ports"
}
