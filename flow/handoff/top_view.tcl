# Timing view of the routed top at one corner, as flow/common/views.tcl
# writes the partitions'. A session holds one corner only.
set view $::env(VIEW_CORNER)
set corners [list $view [dict get {slow SS typical TT fast FF} $view]]
set previous_stage final
source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_LEVEL_DIR)/partition_views.tcl
read_spef $out/final.spef

# The top's constraints drive every input from a buffer whatever the
# session, and write_timing_model would count that buffer into every arc.
# The command is skipped while they are read.
set ::flow_scan_enable_free 1
set ::clock_tree_built 1
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(SDC_FILE)
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

set file $out/${level}_$view.lib
write_timing_model -library_name ${level}_$view -cell_name $level $file

# Liberty header
set channel [open $file]
set text [read $channel]
close $channel
set channel [open $file w]
puts $channel "/* $level at the $view corner ([dict get $corners $view]), written by flow/handoff/top_view.tcl"
puts $channel "   from the routed database with its extracted parasitics, propagated clock and the"
puts $channel "   partitions' views of that corner. */"
puts -nonewline $channel $text
close $channel
