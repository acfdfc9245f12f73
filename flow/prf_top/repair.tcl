# Repair passes and the timing reports of a stage

# Repeaters on long nets, in um. The scan inputs run 300 um from the south
# strip to the banks' north edges, and unrepeated they took 248 ps at SS of
# the 590 ps that the functional budget leaves them. Repeated every 100 um,
# a wire on M7 takes about 37 ps per 100 um (make wire-delay).
set max_wire 100

# Inside an incremental global route the estimate is left to the router.
proc repair_pass {{estimate -placement}} {
  set block [ord::get_db_block]
  if {$estimate ne ""} {
    estimate_parasitics $estimate
  }
  repair_design -max_wire_length $::max_wire
  if {$estimate ne ""} {
    estimate_parasitics $estimate
  }
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -max_buffer_percent 50
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 10 -max_buffer_percent 50
  move_out_of_partitions $block
  detailed_placement
  if {$estimate ne ""} {
    estimate_parasitics $estimate
  }
}

proc needs_repair {} {
  set_case_analysis 0 [get_ports scan_en]
  set setup [sta::worst_slack_cmd max]
  unset_case_analysis [get_ports scan_en]
  return [expr {$setup < 0 || [sta::worst_slack_cmd min] < 0}]
}

# Setup with scan_en free and held low, hold with it free
proc timing_summary {file} {
  set channel [open $file w]
  foreach corner {slow fast} {
    puts $channel [format "%s: setup WNS %.1f ps, TNS %.0f ps, hold WNS %.1f ps" $corner \
      [expr {[sta::worst_slack_scene $corner max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e12}] \
      [expr {[sta::worst_slack_scene $corner min] * 1e12}]]
  }
  set_case_analysis 0 [get_ports scan_en]
  foreach corner {slow fast} {
    puts $channel [format "%s, scan_en low: setup WNS %.1f ps, TNS %.0f ps, hold WNS %.1f ps" $corner \
      [expr {[sta::worst_slack_scene $corner max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e12}] \
      [expr {[sta::worst_slack_scene $corner min] * 1e12}]]
  }
  unset_case_analysis [get_ports scan_en]
  close $channel
  puts [exec cat $file]
}

# Setup paths are reported with scan_en low, as the functional mode has it.
proc stage_reports {reports stage} {
  set_case_analysis 0 [get_ports scan_en]
  report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 > $reports/${stage}_setup_slow.rpt
  unset_case_analysis [get_ports scan_en]
  report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $reports/${stage}_hold_fast.rpt
  report_checks -path_delay min -scenes slow -group_path_count 10 -digits 1 > $reports/${stage}_hold_slow.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
  timing_summary $reports/${stage}_summary.rpt
}
