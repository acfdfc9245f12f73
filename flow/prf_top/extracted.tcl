# Timing of the top on extracted parasitics, for the swap, patch and final
# sessions (the ECO stage, eco.tcl, has the same steps written out)

# The SDC on the built tree, before the parasitics are read
proc read_top_sdc {} {
  set ::flow_scan_enable_free 1
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

# The SPEF at both corners, then the SDC again: its port budgets take as
# reference the register whose clock arrival is nearest the mean when it is
# read, and before extraction that register is another one.
proc read_extracted {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  read_top_sdc
}

# The partitions' inputs whose slew (the worst of the corners, in ps) is
# over a limit, as {instance pin slew}. The partitions' timing views give
# their inputs no slew limit, so the top's own checks leave them out.
proc partition_input_slews {limit} {
  set over {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins [$inst getName]/*] {
      if {[get_property $pin direction] ne "input" || [get_property $pin is_clock]} {
        continue
      }
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew] || abs($slew) > 1e6} {
        error "partition_input_slews: no slew at [get_full_name $pin] ($slew)"
      }
      if {$slew > $limit} {
        lappend over [list [$inst getName] [get_property $pin lib_pin_name] $slew]
      }
    }
  }
  return $over
}
