# Clock insertion delay and skew of a level at one corner, with extracted parasitics
set failed 0
set figures {}
set label "$::env(CLOCK_LEVEL)_[string tolower $::env(CLOCK_CORNER)]"

proc item {ok name detail} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {!$ok} {
    incr ::failed
  }
}

proc figure {key value} {
  lappend ::figures "${::label}_$key $value"
}

proc finish {} {
  set verdict [expr {$::failed ? "FAIL" : "PASS"}]
  file mkdir [file dirname $::env(CLOCK_REPORT)]
  set channel [open $::env(CLOCK_REPORT) w]
  puts $channel [join [concat $::figures [list "verdict $verdict"]] \n]
  close $channel
  puts "CLOCK TREE CHECK $verdict"
  exit [expr {$::failed ? 1 : 0}]
}

proc number_or_none {value} {
  return [expr {[string is double -strict $value] ? $value : ""}]
}

# Statistics of a list of arrivals in ps
proc spread {values} {
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [lindex $values 0] [lindex $values end] [expr {$sum / [llength $values]}]]
}

if {[catch {
  # Design and parasitics
  # The script runs in OpenROAD on a database and in OpenSTA on netlists,
  # which name this command differently.
  catch {suppress_message STA 1212}
  catch {suppress_msg 1212}
  source $::env(PRF_ROOT)/flow/flat/liberty.tcl
  read_kit_liberty $::env(CLOCK_CORNER)
  if {[info exists ::env(CLOCK_ODB)]} {
    read_db $::env(CLOCK_ODB)
    figure database $::env(CLOCK_ODB)
  } else {
    foreach netlist $::env(CLOCK_NETLISTS) {
      read_verilog $netlist
    }
    link_design $::env(CLOCK_TOP)
    figure netlists [join $::env(CLOCK_NETLISTS) ,]
  }
  read_sdc $::env(CLOCK_SDC)
  set_propagated_clock [all_clocks]
  # A block's SPEF inside a flat netlist is read under its instance path
  # (INSTANCE=FILE).
  foreach entry $::env(CLOCK_SPEF) {
    if {[regexp {^([^=]+)=(.+)$} $entry -> path file]} {
      read_spef -path $path $file
    } else {
      read_spef $entry
    }
  }
  figure spef [join $::env(CLOCK_SPEF) ,]

  # Arrivals at the clock pins of flops and macros, and at the clock gates
  set flop_late {}
  set flop_early {}
  set macro_late {}
  set unclocked {}
  set sinks [all_registers -edge_triggered -clock_pins]
  foreach pin $sinks {
    set late [number_or_none [get_property $pin arrival_max_rise]]
    set early [number_or_none [get_property $pin arrival_min_rise]]
    if {$late eq "" || $early eq "" || [llength [get_property $pin clocks]] == 0} {
      lappend unclocked [get_full_name $pin]
    } elseif {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend macro_late $late
    } else {
      lappend flop_late $late
      lappend flop_early $early
    }
  }
  set gate_late {}
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set pin [get_pins [get_full_name $gate]/CLK]
    set late [number_or_none [get_property $pin arrival_max_rise]]
    if {$late ne ""} {
      lappend gate_late $late
    }
  }

  figure clock_sinks [llength $sinks]
  figure flops [llength $flop_late]
  figure macros [llength $macro_late]
  figure unclocked_sinks [llength $unclocked]
  item [expr {[llength $sinks] > 0 && [llength $unclocked] == 0}] "sinks $label" \
    [expr {[llength $unclocked] == 0 ? "[llength $sinks] clock pins of flops and macros, every one reached by clk" \
             : "[llength $unclocked] of [llength $sinks] clock pins without a clock arrival, e.g. [lindex $unclocked 0]"}]

  # Insertion delay is the late arrival, and the flops' skew is the spread
  # of their late arrivals.
  if {[llength $flop_late] > 0} {
    lassign [spread $flop_late] low high mean
    lassign [spread $flop_early] early_low
    figure flop_insertion_min_ps [format %.1f $low]
    figure flop_insertion_max_ps [format %.1f $high]
    figure flop_insertion_mean_ps [format %.1f $mean]
    figure flop_insertion_early_min_ps [format %.1f $early_low]
    figure flop_skew_ps [format %.1f [expr {$high - $low}]]
    puts [format "flops: insertion %.1f to %.1f ps, mean %.1f, skew %.1f ps" $low $high $mean [expr {$high - $low}]]
  }
  if {[llength $macro_late] > 0} {
    lassign [spread $macro_late] low high
    figure macro_insertion_min_ps [format %.1f $low]
    figure macro_insertion_max_ps [format %.1f $high]
    puts [format "macros: insertion %.1f to %.1f ps" $low $high]
  }
  if {[llength $gate_late] > 0} {
    lassign [spread $gate_late] low high
    figure gate_insertion_min_ps [format %.1f $low]
    figure gate_insertion_max_ps [format %.1f $high]
  }

  # The timer's own skew, over launch and capture pairs of timed paths
  foreach check {setup hold} {
    sta::redirect_string_begin
    report_clock_skew -$check -digits 1
    set text [sta::redirect_string_end]
    if {![regexp -line {^\s*(-?[0-9.]+)\s+(setup|hold) skew} $text -> skew]} {
      item 0 "skew $label" "no $check skew in the report of report_clock_skew"
      continue
    }
    figure path_${check}_skew_ps $skew
  }

  if {[info exists ::env(CLOCK_MAX_SKEW_PS)] && [llength $flop_late] > 0} {
    lassign [spread $flop_late] low high
    set skew [expr {$high - $low}]
    item [expr {$skew <= $::env(CLOCK_MAX_SKEW_PS)}] "skew $label" \
      [format "%.1f ps between the flops, at most %s" $skew $::env(CLOCK_MAX_SKEW_PS)]
  }
} error]} {
  item 0 check $error
}
finish
