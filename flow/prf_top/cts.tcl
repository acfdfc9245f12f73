# Clock trunk and partition branches, the register trees below them, then
# setup and hold repair at the slow and fast corners
set previous_stage place
source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_LEVEL_DIR)/partition_views.tcl
source $::env(FLOW_COMMON)/place_setup.tcl
source $::env(FLOW_LEVEL_DIR)/move_out.tcl
source $::env(FLOW_LEVEL_DIR)/clock_report.tcl
source $::env(FLOW_LEVEL_DIR)/repair.tcl
source $::env(FLOW_LEVEL_DIR)/balance.tcl
source $::env(FLOW_LEVEL_DIR)/groups.tcl
source $::env(FLOW_LEVEL_DIR)/split_clock.tcl
set reports $out/reports
file mkdir $reports
set vt_tag [string map {VT ""} [lindex $::env(ASAP7_USE_VT) 0]]
set clock_buffer BUFx12_ASAP7_75t_$vt_tag
set scale [$block getDbUnitsPerMicron]

# The tree is built without the placement blockages under the M7 straps
# (strap_blockages.tcl) and legalized with them. Built among them, the
# registers north of the banks came out 300 ps later on average than on
# the tree without them (882 against 580 ps at SS before the balance).
source $::env(FLOW_LEVEL_DIR)/strap_blockages.tcl
remove_strap_blockages $block

# Clock wire estimate
# The global router reads the top's clock nets slower than the M5 estimate:
# 18% more wire capacitance, with pin access on M2 and M3. On the tree of the
# run before, registers came out 41 ps later at SS on its estimate. M5 with
# 1.3 times its resistance and 1.1 times its capacitance came nearest over
# the 9,950 registers (-3.9 ps mean, 22.8 ps rms), so the tree is built and
# balanced on that.
set_wire_rc -clock -resistance [expr {1.3 * 1.93005E-02}] -capacitance [expr {1.1 * 1.71593E-01}]

# Floorplan by query
proc box_of {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lassign [box_of u_bank1] - bank_bottom bank1_east bank_top
lassign [box_of u_bank2] bank2_west
lassign [box_of u_rename] - - - rename_top
set halo [expr {round($::env(TOP_BLOCK_HALO) * $scale)}]
set centre_x [expr {($bank1_east + $bank2_west) / 2}]
set channel_y [expr {($rename_top + $bank_bottom) / 2}]
set north_y [expr {$bank_top + $halo + 2 * $scale}]

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock gates at their registers
# A gate that placement left away from its registers drives a long first
# wire of its own tree: gen_queue[1]'s head gate reached its first buffer
# 169 ps after its clock pin. Each gate goes to the centre of its registers.
set moved 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set x 0
  set y 0
  set count 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
      incr count
    }
  }
  if {$count > 0} {
    $gate setLocation [expr {$x / $count}] [expr {$y / $count}]
    $gate setPlacementStatus PLACED
    incr moved
  }
}
puts "cts: $moved clock gates at the centre of their registers"

# Clock sinks
# Every sink comes off clk. Register and clock-gate pins go to the tap of
# their region (clock_region in clock_report.tcl): north of the banks, south
# of them, or a gap beside or between the banks in their row. Each partition's
# pin gets a branch of its own. With the gaps' sinks on the south tap, its
# tree reached the centre gap's registers from a buffer that legalization
# had put 120 um west at the corner of u_bank1 (leaf slew up to 651 ps at
# SS after global route, registers up to 942 ps late).
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set region_sinks [dict create]
set partition_pins [dict create]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    dict set partition_pins [$inst getName] $iterm
  } else {
    dict lappend region_sinks [clock_region {*}[$inst getLocation]] $iterm
  }
  $iterm disconnect
}
foreach region {north south} {
  if {![dict exists $region_sinks $region]} {
    error "cts: no clock sinks $region of the banks"
  }
}
puts "cts: sinks by region: [join [lmap {region sinks} $region_sinks {format "%s %d" $region [llength $sinks]}] {, }],\
 [dict size $partition_pins] partitions"

proc connect_all {iterms net} {
  foreach iterm $iterms {
    $iterm connect $net
  }
}

# Trunk
# The root stands at the port, the trunk runs over u_rename and up the
# centre channel between u_bank1 and u_bank2 into the north strip.
lassign [pin_centre [lindex [$clock_port getBPins] 0]] port_x
set root [add_buffer clock_root $port_x [[$block getCoreArea] yMin] $clock_net]
set trunk_south [add_buffer clock_trunk_south $centre_x $channel_y $root]
set trunk_middle [add_buffer clock_trunk_middle $centre_x [expr {($bank_bottom + $bank_top) / 2}] $trunk_south]
set trunk_north [add_buffer clock_trunk_north $centre_x $north_y $trunk_middle]

# Register taps
# A gap's tap stands at the centre of its sinks and hangs on the trunk's
# middle buffer.
set tap_nets {}
lappend tap_nets [add_buffer clock_tap_south $centre_x $channel_y $trunk_south]
connect_all [dict get $region_sinks south] [lindex $tap_nets end]
lappend tap_nets [add_buffer clock_tap_north $centre_x $north_y $trunk_north]
connect_all [dict get $region_sinks north] [lindex $tap_nets end]
dict for {region sinks} $region_sinks {
  if {$region in {north south}} {
    continue
  }
  set x 0
  set y 0
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  lappend tap_nets [add_buffer clock_tap_$region [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}] \
    $trunk_middle]
  connect_all $sinks [lindex $tap_nets end]
}

# Partition branches
# Each pin has its own driver just outside it. The banks' pins hang on two
# spines along the north strip, one for each half.
lassign [pin_centre [dict get $partition_pins u_rename]] pin_x
set net [add_buffer clock_pin_u_rename $pin_x [expr {$rename_top + $halo + $scale}] $trunk_south]
[dict get $partition_pins u_rename] connect $net

foreach {side banks} {west {u_bank0 u_bank1} east {u_bank2 u_bank3}} {
  set xs [lmap bank $banks {lindex [pin_centre [dict get $partition_pins $bank]] 0}]
  set spine [add_buffer clock_spine_$side [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}] $north_y $trunk_north]
  foreach bank $banks x $xs {
    set net [add_buffer clock_pin_$bank $x $north_y $spine]
    [dict get $partition_pins $bank] connect $net
  }
}

# Register trees
# Only the nets named are built, so the clock gates' outputs are named too.
# The names go in as a plain string: as a Tcl list, the escaped brackets of
# the gates' nets would be braced, and the builder would not find them.
set tree_nets [lmap net $tap_nets {$net getName}]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable
set_propagated_clock [all_clocks]

# Sinks far apart on one net (split_clock.tcl), then the balance. A second
# pass takes up the gates that the first pass's padding left late, and the
# leaves that the padding made are cut again.
split_wide_clock_nets 80 ""
balance_tree
set balance_tag second_
balance_tree
split_wide_clock_nets 80 last_


# Clock nets by type
# The builder leaves its nets typed as signals, and the repair's moves led
# one leaf net round a bank through two data buffers (82 ps each).
set queue [list $clock_net]
set typed 0
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[$net getSigType] ne "CLOCK"} {
    $net setSigType CLOCK
    incr typed
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      set output [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set output [[$inst findITerm GCLK] getNet]
    } else {
      continue
    }
    if {$output ne "NULL"} {
      lappend queue $output
    }
  }
}
puts "cts: $typed clock nets typed as clock"

# Legal placement of the tree
add_strap_blockages $block
move_out_of_partitions $block
detailed_placement
check_placement -verbose
global_connect

# Skew and insertion
estimate_parasitics -placement
clock_summary $reports/cts_clock.rpt
report_clock_skew -digits 1 > $reports/cts_skew.rpt

# Constraints again
# The port delays now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair
# Setup is repaired with scan_en low. Its own paths at 1.25 ns are not real,
# since the functional mode holds it low and shift runs at 10 ns. Hold is
# repaired with it free, so that shift paths are covered too. Cells that
# repair puts into a partition go out again, and a second pass mends what
# the moves cost.
repair_pass
if {[needs_repair]} {
  repair_pass
}
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
stage_reports $reports cts

write_db $out/cts.odb
