# Flat timing of prf_top with its routed partitions, one mode and one corner a session
source [file dirname [info script]]/session.tcl
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set prefix flat_${mode}_$corner
set banks {u_bank0 u_bank1 u_bank2 u_bank3}
set partitions [concat $banks u_rename]

# Liberty
read_or_stop liberty {read_kit_liberty [dict get {slow SS fast FF} $corner]}

# Netlists and hierarchy
foreach file [list $::env(FLAT_TOP_V) $::env(FLAT_BANK_V) $::env(FLAT_RENAME_V)] {
  read_or_stop "netlist $file" {read_verilog $file}
}
read_or_stop link {link_design prf_top}
foreach instance $partitions {
  set expected [expr {$instance eq "u_rename" ? "prf_rename" : "prf_bank"}]
  set cell [get_cells -quiet $instance]
  if {$cell eq "" || [get_property $cell ref_name] ne $expected || [$cell liberty_cell] ne "NULL"} {
    stop "link: $instance is not an instance of the netlist of $expected"
  }
}
lassign [count_leaves] leaves black_boxes
figure ${prefix}_cells $leaves
figure ${prefix}_black_boxes $black_boxes
if {$black_boxes > 0} {
  stop "link: $black_boxes instances have no Liberty cell"
}

# Parasitics, each level's SPEF on its own instances
read_or_stop "parasitics $::env(FLAT_TOP_SPEF)" {read_spef $::env(FLAT_TOP_SPEF)}
foreach instance $banks {
  read_or_stop "parasitics $::env(FLAT_BANK_SPEF) on $instance" {read_spef -path $instance $::env(FLAT_BANK_SPEF)}
}
read_or_stop "parasitics $::env(FLAT_RENAME_SPEF) on u_rename" {read_spef -path u_rename $::env(FLAT_RENAME_SPEF)}

# Constraints of the top in this mode, on the built trees
set ideal_top [expr {[info exists ::env(FLAT_IDEAL_TOP_CLOCK)] && $::env(FLAT_IDEAL_TOP_CLOCK)}]
set ::clock_tree_built [expr {!$ideal_top}]
read_or_stop "constraints $::env(FLAT_SDC)" {read_sdc $::env(FLAT_SDC)}
if {$ideal_top} {
  # A top without its tree: the clock is ideal up to the partitions' clock
  # pins and propagated through their own trees below them. OpenSTA takes
  # no propagation on a hierarchical pin, so it is set on the leaf pins of
  # the clock net inside each partition.
  set roots {}
  foreach instance $partitions {
    foreach pin [get_pins -quiet -of_objects [get_nets $instance/clk]] {
      if {[$pin is_leaf] && [get_property $pin direction] eq "input"} {
        lappend roots $pin
      }
    }
  }
  if {[llength $roots] < [llength $partitions]} {
    stop "clock: no leaf load on the clock net of every partition"
  }
  set_propagated_clock $roots
  # The unbuffered clock net of the placed top would otherwise reach the
  # partitions with nanoseconds of delay and slew. The roots get the clock
  # at once, with the slew of a built tree.
  set_assigned_delay -net -from [get_ports clk] -to $roots 0
  set_assigned_transition 30 $roots
} else {
  set_propagated_clock [all_clocks]
}
figure ${prefix}_ideal_top_clock $ideal_top

# The SRAMs have a typical view only. The partitions' constraints derate
# them by 10% each way, and the top's, which hold no SRAM, do not.
foreach macro {fakeram_256x128 fakeregfile_32x46} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

figure ${prefix}_period_ps [format %.1f [get_property [get_clocks clk] period]]
figure ${prefix}_unannotated_drivers [count_unannotated $out/annotation.rpt]

# Whole design
figure ${prefix}_setup_wns_ps [format %.1f [worst_slack -max]]
figure ${prefix}_setup_tns_ps [format %.1f [total_negative_slack -max]]
figure ${prefix}_hold_wns_ps [format %.1f [worst_slack -min]]
figure ${prefix}_hold_tns_ps [format %.1f [total_negative_slack -min]]
if {[array exists ::clock_arrival::chosen]} {
  figure ${prefix}_port_reference [lindex [split [lindex [array names ::clock_arrival::chosen] 0] ,] 1]
}
report_checks -path_delay max -group_path_count 10 -digits 1 -fields {fanout cap slew} > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 -fields {fanout cap slew} > $out/hold.rpt
report_tns -digits 1 > $out/tns.rpt

# Paths across the partition boundaries. In the functional mode, also the
# worst path into each partition, out of it and inside it, to set beside
# the partition timed alone on its port budgets.
set boundary {}
foreach instance $partitions {
  set inputs [get_pins -quiet -filter "direction == input" $instance/*]
  set inputs [lsearch -all -inline -not -exact $inputs [get_pins $instance/clk]]
  set outputs [get_pins -quiet -filter "direction == output" $instance/*]
  lappend boundary {*}$inputs {*}$outputs
  if {$mode ne "func"} {
    continue
  }
  set registers [registers_under $instance]
  foreach {check delay} {setup max hold min} {
    figure ${prefix}_${instance}_in_${check}_ps [lindex [worst_path_of -through $inputs -path_delay $delay] 0]
    figure ${prefix}_${instance}_out_${check}_ps [lindex [worst_path_of -through $outputs -path_delay $delay] 0]
    figure ${prefix}_${instance}_internal_${check}_ps \
      [lindex [worst_path_of -from $registers -to $registers -path_delay $delay] 0]
  }
}
foreach {check delay} {setup max hold min} {
  lassign [worst_path_of -through $boundary -path_delay $delay] slack start end
  figure ${prefix}_boundary_${check}_wns_ps $slack
  figure ${prefix}_boundary_${check}_from $start
  figure ${prefix}_boundary_${check}_to $end
}
report_checks -through $boundary -path_delay max -group_path_count 10 -digits 1 > $out/boundary_setup.rpt
report_checks -through $boundary -path_delay min -group_path_count 10 -digits 1 > $out/boundary_hold.rpt

# The top's share at the partition pins
# For each interface of a partition (its pins grouped by the name ahead of
# the first underscore and by direction), the top's worst arrival at an
# input and its tightest required time at an output, both against the mean
# clock arrival at the partition's registers, which is where its budgets are
# referenced. An input is read at the first cells inside, so the partition's
# own wire from its pin is counted to the top. An output's required time is
# that of the driver inside, from the slack at the loads outside.
sta::find_requireds
set register_clocks [dict get [::clock_arrival::latencies] clk]
foreach instance $partitions {
  set sum 0.0
  set count 0
  dict for {pin corners} $register_clocks {
    if {[string match $instance/* [get_full_name $pin]]} {
      set sum [expr {$sum + [lindex [dict values $corners] 0]}]
      incr count
    }
  }
  if {$count == 0} {
    stop "budgets: no register clock pin under $instance"
  }
  set mean [expr {$sum / $count * 1e12}]
  figure ${prefix}_${instance}_clock_mean_ps [format %.1f $mean]

  # Latency that the top's tree gives at the partition's clock pin, read at
  # the first cells inside
  set latest {}
  set connected [[get_nets -of_objects [get_pins $instance/clk]] connected_pin_iterator]
  while {[$connected has_next]} {
    set leaf [$connected next]
    if {[$leaf is_leaf] && [string match $instance/* [get_full_name $leaf]]} {
      set paths [[lindex [$leaf vertices] 0] path_iterator rise max]
      while {[$paths has_next]} {
        set arrival [[$paths next] arrival]
        if {$latest eq "" || $arrival > $latest} {
          set latest $arrival
        }
      }
      $paths finish
    }
  }
  $connected finish
  if {$latest eq ""} {
    stop "budgets: no clock arrival at $instance/clk"
  }
  figure ${prefix}_${instance}_clock_pin_ps [format %.1f [expr {$latest * 1e12}]]

  set worst [dict create]
  foreach pin [get_pins $instance/*] {
    set port [lindex [split [get_full_name $pin] /] end]
    if {$port eq "clk"} {
      continue
    }
    set direction [get_property $pin direction]
    set interface [lindex [split $port _] 0]_[expr {$direction eq "input" ? "in" : "out"}]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    set inside {}
    set outside {}
    set connected [$net connected_pin_iterator]
    while {[$connected has_next]} {
      set leaf [$connected next]
      if {![$leaf is_leaf]} {
        continue
      }
      if {[string match $instance/* [get_full_name $leaf]]} {
        lappend inside $leaf
      } else {
        lappend outside $leaf
      }
    }
    $connected finish
    foreach {side delay} {late max early min} {
      set value {}
      if {$direction eq "input"} {
        foreach leaf $inside {
          if {[get_property $leaf direction] ne "input"} {
            continue
          }
          set path [sta::vertex_worst_arrival_path [lindex [$leaf vertices] 0] $delay]
          if {$path eq "NULL" || [$path pin] eq "NULL"} {
            continue
          }
          set time [expr {[$path arrival] * 1e12 - $mean}]
          if {$value eq "" || ($side eq "late" ? $time > $value : $time < $value)} {
            set value $time
          }
        }
      } else {
        set driver {}
        foreach leaf $inside {
          if {[get_property $leaf direction] eq "output"} {
            set driver $leaf
          }
        }
        if {$driver eq ""} {
          continue
        }
        set path [sta::vertex_worst_arrival_path [lindex [$driver vertices] 0] $delay]
        if {$path eq "NULL" || [$path pin] eq "NULL"} {
          continue
        }
        set arrival [expr {[$path arrival] * 1e12}]
        foreach leaf $outside {
          if {[get_property $leaf direction] ne "input"} {
            continue
          }
          set path [sta::vertex_worst_slack_path [lindex [$leaf vertices] 0] $delay]
          if {$path eq "NULL" || [$path pin] eq "NULL"} {
            continue
          }
          set slack [expr {[$path slack] * 1e12}]
          if {abs($slack) > 1e6} {
            continue
          }
          set time [expr {($side eq "late" ? $arrival + $slack : $arrival - $slack) - $mean}]
          if {$value eq "" || ($side eq "late" ? $time < $value : $time > $value)} {
            set value $time
          }
        }
      }
      if {$value eq ""} {
        continue
      }
      set key $interface,$side
      set tighter [expr {($direction eq "input") == ($side eq "late")}]
      if {![dict exists $worst $key] || ($tighter ? $value > [lindex [dict get $worst $key] 0]
                                                  : $value < [lindex [dict get $worst $key] 0])} {
        dict set worst $key [list $value [get_full_name $pin]]
      }
    }
  }
  dict for {key entry} $worst {
    lassign [split $key ,] interface side
    figure ${prefix}_${instance}_pins_${interface}_${side}_ps "[format %.1f [lindex $entry 0]] [lindex $entry 1]"
  }
}

figure complete 1
close $figures
