# Procedures shared by the flat and the partition sessions
source [file dirname [info script]]/liberty.tcl

set figures [open $::env(FLAT_FIGURES) w]
proc figure {key value} {
  puts $::figures "$key $value"
  flush $::figures
  puts "$key $value"
}

# A session that cannot read or link everything stops here, and the
# report takes the missing 'complete' line as a failure.
proc stop {reason} {
  figure error [string map {"\n" " "} $reason]
  close $::figures
  exit 1
}

proc read_or_stop {what command} {
  if {[catch {uplevel 1 $command} message]} {
    stop "$what: $message"
  }
}

# Leaf instances, and those without a Liberty cell, which are black boxes
# that the link made
proc count_leaves {} {
  set leaves 0
  set black_boxes 0
  set iterator [sta::leaf_instance_iterator]
  while {[$iterator has_next]} {
    set instance [$iterator next]
    incr leaves
    if {[$instance liberty_cell] eq "NULL"} {
      incr black_boxes
      if {$black_boxes <= 10} {
        puts "black box: [get_full_name $instance] ([get_name [$instance cell]])"
      }
    }
  }
  $iterator finish
  return [list $leaves $black_boxes]
}

# Drivers of loaded nets that have no parasitics or only part of them, from
# the annotation report. Outputs that drive no net (the tree's dummy loads,
# unused SRAM outputs) are listed there too, and are not counted.
proc count_unannotated {report} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set channel [open $report w]
  puts $channel $text
  close $channel
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially unannotated drivers\.\n(.*)$} \
          $text -> unannotated listed partial rest]} {
    stop "annotation report not understood, see $report"
  }
  set count $partial
  foreach name [split [string trim $listed] "\n"] {
    set pin [sta::find_pin [string trim $name]]
    if {$pin eq "NULL" || [$pin net] eq "NULL"} {
      continue
    }
    set loads 0
    set pins [[$pin net] connected_pin_iterator]
    while {[$pins has_next]} {
      if {[[$pins next] is_load]} {
        incr loads
      }
    }
    $pins finish
    if {$loads > 0} {
      incr count
    }
  }
  return $count
}

# The pins of a path run from its end back to its start, and from the
# clock's source when the clock is propagated. The start is the last pin
# of the clock network (the launching register's clock pin), or the first
# pin where there is none.
proc start_pin {path} {
  set start ""
  foreach pin [lreverse [$path pins]] {
    if {$start ne "" && ![sta::is_clock $pin]} {
      break
    }
    set start $pin
  }
  return $start
}

# Worst slack in ps of the paths that the arguments select, with the
# path's start and end pins, or "none" if there is no such path
proc worst_path_of {args} {
  set worst {}
  foreach end [find_timing_paths {*}$args -group_path_count 1] {
    set slack [expr {[$end slack] * 1e12}]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [start_pin [$end path]]] [get_full_name [$end pin]]]
    }
  }
  if {![llength $worst]} {
    return {none - -}
  }
  return [lreplace $worst 0 0 [format %.1f [lindex $worst 0]]]
}

proc registers_under {instance} {
  set registers {}
  foreach register [all_registers -cells] {
    if {[string match $instance/* [get_full_name $register]]} {
      lappend registers $register
    }
  }
  return $registers
}
