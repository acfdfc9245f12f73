# Nets over the slew limit as extracted, for the repair stages of the
# partitions and the top's ECO stage. The report's pin names carry no
# escapes. Clock nets are the tree's and stay as built.
proc slew_nets {file} {
  report_check_types -max_slew -violators > $file
  set block [ord::get_db_block]
  set insts [dict create]
  foreach inst [$block getInsts] {
    dict set insts [string map {\\ ""} [$inst getName]] $inst
  }
  set nets [dict create]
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
      set iterm [[dict get $insts $name] findITerm $term]
      if {$iterm eq "NULL"} {
        error "slew_nets: no pin $term on $name for slew violation"
      }
      set net [$iterm getNet]
    } else {
      set bterm [$block findBTerm $pin]
      if {$bterm eq "NULL"} {
        error "slew_nets: no port $pin for slew violation"
      }
      set net [$bterm getNet]
    }
    incr parsed
    if {[$net getSigType] ne "CLOCK"} {
      dict set nets [$net getName] 1
    }
  }
  close $channel
  if {$parsed != $violated} {
    error "slew_nets: $violated violations in $file, $parsed of them read"
  }
  return [dict keys $nets]
}
