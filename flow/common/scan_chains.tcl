# Scan chains of a placed level, stitched by location, with port buffers
set previous_stage place
source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/place_setup.tcl
set reports $out/reports
file mkdir $reports
set chain_count 8

# Flops
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]

# A flop whose D comes straight from an input port, through buffers and
# inverters only, could be the first stage of a synchronizer. No chain may
# end on one, since the scan output would then load it.
proc port_fed {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# Order within a column
# Each column is cut into bands of eight rows, walked south to north, and
# the flops of a band are taken west to east and east to west by turns.
set band [expr {8 * 270}]
proc column_order {column} {
  set bands {}
  foreach entry $column {
    dict lappend bands [expr {[lindex $entry 2] / $::band}] $entry
  }
  set order {}
  set turn 0
  foreach key [lsort -integer [dict keys $bands]] {
    set entries [lsort -integer -index 1 [dict get $bands $key]]
    if {$turn % 2} {
      set entries [lreverse $entries]
    }
    lappend order {*}$entries
    incr turn
  }
  return $order
}

# Chains
# Flops are dealt into eight columns of equal count, west to east. SDFH has
# only QN, so every chain inverts at each flop.
set first_stages 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set column [column_order [lrange $flops $first $last]]

  set end [expr {[llength $column] - 1}]
  while {$end >= 0 && [port_fed [lindex $column $end 0]]} {
    incr first_stages
    incr end -1
  }
  if {$end < 0} {
    error "scan: every flop of chain $chain is fed from a port"
  }
  set column [concat [lreplace $column $end $end] [list [lindex $column $end]]]

  set net [port_net "scan_in\[$chain\]"]
  foreach entry $column {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
  }

  # The RTL ties the scan output low; the tie cell goes once the chain
  # takes over the port.
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set tied [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  lappend lengths [llength $column]
}
puts "scan: $total flops in $chain_count chains of $lengths"
puts "scan: $first_stages flops fed straight from a port kept off the chain ends"

# Port buffers
# Placement buffered every port that had a net then. The scan ports get
# their own now, placed by the port and legalised below.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_[string map {VT ""} [lindex $::env(ASAP7_USE_VT) 0]]]
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^scan_(in|out)\[} $name]} {
    continue
  }
  set port_side [$bterm getNet]
  # Plain names (scan_in_4_buffer), since the extracted SPEF drops names
  # that carry a bus index in brackets.
  set plain [string map {"\[" _ "\]" ""} $name]
  set inner [odb::dbNet_create $block "${plain}_buffered"]
  set buffer [odb::dbInst_create $block $buffer_master "${plain}_buffer"]
  foreach iterm [$port_side getITerms] {
    set pin [$iterm getMTerm]
    set inst [$iterm getInst]
    $iterm disconnect
    [$inst findITerm [$pin getName]] connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $port_side
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $port_side
  }
  lassign [$bterm getFirstPinLocation] found x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Repair of the new nets, legal placement and supplies
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/scan.rpt
report_worst_slack -min -digits 1 >> $reports/scan.rpt
report_tns -digits 1 >> $reports/scan.rpt

write_db $out/scan.odb
