# Repeated wire of 450 um between two flops at the slow corner, the longest
# run from a bank's lane to the north strip. One buffer, pitch and layer a
# session: a second design in one session crashes the timer.
set platform $::env(PLATFORM_DIR)
set out $::env(FLOW_OUT)
set buffer $::env(WIRE_BUFFER)
set spacing $::env(WIRE_PITCH)
set layer $::env(WIRE_LAYER)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach group {AO OA SIMPLE} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_LVT_SS_nldm_211120.lib.gz
}
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# Netlist
set length 450.0
set count [expr {int($length / $spacing) - 1}]
set netlist [open $out/chain.v w]
puts $netlist "module chain (input clk, input d, output q);"
puts $netlist "  wire n0;"
puts $netlist "  DFFHQNx2_ASAP7_75t_L launch (.CLK(clk), .D(d), .QN(n0));"
for {set i 1} {$i <= $count} {incr i} {
  puts $netlist "  wire n$i;"
  puts $netlist "  $buffer b$i (.A(n[expr {$i - 1}]), .Y(n$i));"
}
puts $netlist "  DFFHQNx2_ASAP7_75t_L capture (.CLK(clk), .D(n$count), .QN(q));"
puts $netlist "endmodule"
close $netlist
read_verilog $out/chain.v
link_design chain

# One row, flops at the ends and a buffer every $spacing um
initialize_floorplan -die_area {0 0 470 10} -core_area {5 2.16 465 7.56} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set positions [list launch 5]
for {set i 1} {$i <= $count} {incr i} {
  lappend positions b$i [expr {5 + $i * $spacing}]
}
lappend positions capture [expr {5 + $length}]
foreach {name x} $positions {
  set inst [$block findInst $name]
  $inst setLocation [expr {int($x * 1000)}] 2160
  $inst setPlacementStatus PLACED
}
foreach {pin x} {clk 5 d 6 q 460} {
  place_pin -pin_name $pin -layer M5 -location [list $x 10] -pin_size {0.024 0.192} -force_to_die_boundary
}

# Timing with the levels' late derates and the platform's wire values
create_clock -name clk -period 1250 [get_ports clk]
set_input_delay 0 -clock clk [get_ports d]
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
source $platform/setRC.tcl
set_wire_rc -signal -layer $layer
estimate_parasitics -placement

set launch [get_pins launch/QN]
set clock_to_output [expr {max([get_property $launch arrival_max_rise], [get_property $launch arrival_max_fall])}]
set path [find_timing_paths -path_delay max -to [get_pins capture/D]]
set arrival [expr {[$path data_arrival_time] * 1e12}]
set setup [expr {1250 - [$path data_required_time] * 1e12}]
set report [open $out/wire.rpt a]
puts $report [format "%-22s %5s %5s %8.1f %8.1f %8.1f" $buffer $spacing $layer $clock_to_output $arrival $setup]
close $report
