# Timing view of a routed level at one corner. A session holds one corner
# only: with more, every view gets the slow clock-to-output.
set view $::env(VIEW_CORNER)
set corners [list $view [dict get {slow SS typical TT fast FF} $view]]
set previous_stage final
source $::env(FLOW_COMMON)/open.tcl
read_spef $out/final.spef

# The level's constraints on the built tree, less the input driver
set ::flow_scan_enable_free 1
set ::flow_timing_view 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set file $out/${level}_$view.lib
write_timing_model -library_name ${level}_$view -cell_name $level $file

# Liberty header
set channel [open $file]
set text [read $channel]
close $channel
set channel [open $file w]
puts $channel "/* $level at the $view corner ([dict get $corners $view]), written by flow/common/views.tcl"
puts $channel "   from the routed database with its extracted parasitics and propagated clock. */"
puts -nonewline $channel $text
close $channel
