# Port buffers, the scan enable tree, repeaters, legal placement and a first timing figure
set previous_stage global_place
source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_LEVEL_DIR)/partition_views.tcl
source $platform/setRC.tcl
source $::env(FLOW_LEVEL_DIR)/groups.tcl

# The flow leaves scan_en free, so shift paths are timed in the same run.
set ::flow_scan_enable_free 1
read_sdc $::env(SDC_FILE)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQN*}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Port buffers
# They come after the stitching, which connects the top's chains to the
# scan ports directly.
buffer_ports -inputs -outputs

# buffer_ports leaves out the ports that are wired to a partition only (the
# partitions' scan chains), and insert_buffer crashes on them, so these get
# their buffer here, at the port. It is a strong one because the repair
# does not reach a net whose far end is a partition without a timing view.
set vt_tag [string map {VT ""} [lindex $::env(ASAP7_USE_VT) 0]]
set port_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$vt_tag]
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} {
    continue
  }
  set cells 0
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      incr cells
    }
  }
  if {$cells > 0} {
    continue
  }
  set name port_buffer_$buffered
  set buffer [odb::dbInst_create $block $port_buffer $name]
  set inner [odb::dbNet_create $block ${name}_net]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
  } else {
    $bterm disconnect
    $bterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [expr {max([$box yMin], 270)}]
  $buffer setPlacementStatus PLACED
  incr buffered
}
puts "port buffers: $buffered ports wired to a partition only"

# Scan enable tree
# scan_en reaches every flop and clock gate of the top (about 10,000 pins).
# repair_design stalled for more than 40 minutes on that one net, so it is
# split here by location into groups of at most 40 pins, each behind a
# buffer at its centre, and those buffers again into groups of 16.
# repair_design then sees nets of a few dozen pins only.
proc buffer_groups {source loads size master prefix} {
  set block [ord::get_db_block]
  set inputs {}
  set index 0
  foreach group [split_by_location $loads $size] {
    set name ${prefix}_$index
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach load $group {
      lassign $load iterm load_x load_y
      $iterm disconnect
      $iterm connect $net
      incr x $load_x
      incr y $load_y
    }
    set count [llength $group]
    $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
    $buffer setPlacementStatus PLACED
    lappend inputs [list [$buffer findITerm A] {*}[$buffer getLocation]]
    incr index
  }
  return $inputs
}

# A partition's pin sits far from its instance's origin.
proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set scan_enable {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set scan_enable [[$inst findITerm SE] getNet]
    break
  }
}
set loads {}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads [list $iterm {*}[pin_location $iterm]]
  }
}
set db [ord::get_db]
set leaves [buffer_groups $scan_enable $loads 40 [$db findMaster BUFx4f_ASAP7_75t_$vt_tag] scan_enable_leaf]
set branches [buffer_groups $scan_enable $leaves 16 [$db findMaster BUFx12f_ASAP7_75t_$vt_tag] scan_enable_branch]
puts "scan enable: [llength $loads] pins behind [llength $leaves] leaf and [llength $branches] branch buffers"
global_connect

# Repeaters and sizing
estimate_parasitics -placement
repair_design -verbose
global_connect

source $::env(FLOW_LEVEL_DIR)/move_out.tcl
move_out_of_partitions $block

# Legal placement
# Legalising moves the buffers that landed in a partition's halo, and a
# second repair mends the slews that this leaves. The cells that the second
# repair puts into a partition are moved out again, which lengthens their
# nets, so a third repair mends those.
detailed_placement
foreach pass {second third} {
  estimate_parasitics -placement
  repair_design
  global_connect
  move_out_of_partitions $block
  detailed_placement
}
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Slack with scan_en free, as the flow repairs, and held low, as in the
# functional mode that sign-off times
puts "slack with scan_en free"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set_case_analysis 0 [get_ports scan_en]
puts "slack with scan_en low"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
unset_case_analysis [get_ports scan_en]

write_db $out/place.odb
