# Timing of one routed partition alone, on its own constraints with the port budgets
source [file dirname [info script]]/session.tcl
set level $::env(FLAT_LEVEL)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set prefix alone_${level}_$corner

read_or_stop liberty {read_kit_liberty [dict get {slow SS fast FF} $corner]}
read_or_stop "netlist $::env(FLAT_NETLIST)" {read_verilog $::env(FLAT_NETLIST)}
read_or_stop link {link_design $level}
lassign [count_leaves] leaves black_boxes
figure ${prefix}_cells $leaves
figure ${prefix}_black_boxes $black_boxes
if {$black_boxes > 0} {
  stop "link: $black_boxes instances have no Liberty cell"
}
read_or_stop "parasitics $::env(FLAT_SPEF)" {read_spef $::env(FLAT_SPEF)}

set ::clock_tree_built 1
read_or_stop "constraints $::env(FLAT_SDC)" {read_sdc $::env(FLAT_SDC)}
set_propagated_clock [all_clocks]
figure ${prefix}_unannotated_drivers [count_unannotated $out/annotation.rpt]

figure ${prefix}_setup_wns_ps [format %.1f [worst_slack -max]]
figure ${prefix}_hold_wns_ps [format %.1f [worst_slack -min]]
set inputs [lsearch -all -inline -not -exact [all_inputs -no_clocks] [get_ports clk]]
set registers [all_registers -cells]
foreach {check delay} {setup max hold min} {
  figure ${prefix}_in_${check}_ps [lindex [worst_path_of -from $inputs -path_delay $delay] 0]
  figure ${prefix}_out_${check}_ps [lindex [worst_path_of -to [all_outputs] -path_delay $delay] 0]
  figure ${prefix}_internal_${check}_ps [lindex [worst_path_of -from $registers -to $registers -path_delay $delay] 0]
}
report_checks -path_delay max -group_path_count 5 -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/hold.rpt

figure complete 1
close $figures
