# Worst setup and hold slack of one handed-off level in one mode and corner,
# from its netlist, Liberty, SPEF and plain SDC alone
source [file dirname [info script]]/../flat/session.tcl
source [file dirname [info script]]/liberty.tcl
set cell $::env(HANDOFF_CELL)

read_or_stop liberty {set files [concat [handoff_kit_liberty $::env(HANDOFF_KIT_CORNER)] $::env(HANDOFF_BLOCK_LIBERTY)]}
foreach file $files {
  read_or_stop "liberty $file" {read_liberty $file}
}
read_or_stop "netlist $::env(HANDOFF_NETLIST)" {read_verilog $::env(HANDOFF_NETLIST)}
read_or_stop link {link_design $cell}
lassign [count_leaves] leaves black_boxes
figure cells $leaves
if {$black_boxes > 0} {
  stop "link: $black_boxes instances have no Liberty cell"
}
read_or_stop "parasitics $::env(HANDOFF_SPEF)" {read_spef $::env(HANDOFF_SPEF)}
read_or_stop "constraints $::env(HANDOFF_SDC)" {read_sdc $::env(HANDOFF_SDC)}
figure unannotated_drivers [count_unannotated $::env(HANDOFF_OUT)/annotation.rpt]

figure period_ps [format %.1f [get_property [get_clocks clk] period]]
figure setup_ps [format %.2f [worst_slack -max]]
figure hold_ps [format %.2f [worst_slack -min]]
report_checks -path_delay max -group_path_count 5 -digits 1 > $::env(HANDOFF_OUT)/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(HANDOFF_OUT)/hold.rpt

figure complete 1
close $figures
