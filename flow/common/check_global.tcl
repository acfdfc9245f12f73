# Checks of a globally placed level: constraints, macros and supplies
set previous_stage global
source $::env(FLOW_COMMON)/open.tcl
set mode $::env(CHECK_MODE)
set failures {}

proc finish {} {
  foreach failure $::failures {
    puts "FAIL $failure"
  }
  puts "check: [llength $::failures] failures in $::mode"
  exit [expr {[llength $::failures] > 0}]
}

# Constraints as sign-off reads them
# Every warning while the SDC is read fails, the commonest being a
# pattern that matches no object.
utl::teeStringBegin
read_sdc $::env(PRF_ROOT)/constraints/$level.$mode.sdc
set sdc_messages [utl::teeStringEnd]
foreach line [split $sdc_messages "\n"] {
  if {[regexp {^\[(WARNING|ERROR) } $line]} {
    lappend failures "sdc: $line"
  }
}

# OpenSTA passes no clock edge through a clock gate whose SE is held at 1,
# so in shift the gated registers look unconstrained. The shift constraints
# are only read, and the rest is checked in func.
if {$mode ne "func"} {
  finish
}

# Two kinds of open pin are expected: SI until the chains are stitched,
# and the read bits of an SRAM that hold no lane (row bits 639:624 of the
# bank). Neither can start or end a path.
proc expected_open {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    return 0
  }
  set net [$iterm getNet]
  set master [[$iterm getInst] getMaster]
  if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [$master getName]]} {
    return [expr {$net eq "NULL"}]
  }
  if {[$master isBlock] && [$iterm isOutputSignal]} {
    return [expr {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1}]
  }
  return 0
}

# Clocks, loops, port delays and endpoints
sta::with_output_to_variable text {check_setup -verbose}
set open_pins 0
set finding ""
foreach line [split $text "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> finding]} {
    if {![string match "*unconstrained endpoints*" $finding]} {
      lappend failures "check_setup: $finding"
    }
  } elseif {[string match "*unconstrained endpoints*" $finding] && [string trim $line] ne ""} {
    set name [string trim $line]
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && [expected_open $pin]} {
      incr open_pins
    } else {
      lappend failures "unconstrained endpoint: $name"
    }
  }
}
puts "check: $open_pins open pins left out of check_setup"

# check_setup counts an endpoint with a hold check alone (a port with only
# a -min delay) as constrained, so every endpoint needs a setup and a hold
# slack as well. Pins held constant by case analysis have neither.
foreach pin [sta::endpoints] {
  if {[sta::pin_sim_logic_value $pin] in {0 1} || [expected_open $pin]} {
    continue
  }
  if {[get_property $pin slack_max] eq "INF" || [get_property $pin slack_min] eq "INF"} {
    lappend failures "endpoint without setup or hold check: [get_full_name $pin]"
  }
}

# Supplies
# Each cell's supply pins must be on VDD or VSS, and the grid must reach
# the block pins and every fixed instance (macros, taps). Standard cells
# are not on their rows before legalisation, hence -floorplanning.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] not on $expected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $out/check_$net.rpt} connected] || !$connected} {
    lappend failures "supply: $net grid not connected ($connected)"
  }
}

# Macros
# Only the drawn orientation and its flips can be built.
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {![$inst isFixed]} {
    lappend failures "macro: $name is not fixed"
  }
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    lappend failures "macro: $name turned to [$inst getOrient]"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || \
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name outside the core"
  }
}

# The placement check runs on the fixed instances only: the standard cells
# are taken out of this session (nothing is written back), since they are
# not yet legal.
foreach inst [$block getInsts] {
  if {![$inst isFixed]} {
    odb::dbInst_destroy $inst
  }
}
if {[catch {check_placement -verbose} message]} {
  lappend failures "macro: check_placement failed ($message)"
}

finish
