# Timing view of a placed level at one corner. A session holds one corner
# only: with more, every view gets the slow clock-to-output.
set view $::env(VIEW_CORNER)
set corners [list $view [dict get {slow SS typical TT fast FF} $view]]
set previous_stage place
source $::env(FLOW_COMMON)/open.tcl

# Placement's constraints and wire values, less the input driver
set ::flow_timing_view 1
source $::env(FLOW_COMMON)/place_setup.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

set file $out/${level}_$view.lib
write_timing_model -library_name ${level}_$view -cell_name $level $file

# Liberty header
set channel [open $file]
set text [read $channel]
close $channel
set channel [open $file w]
puts $channel "/* $level at the $view corner ([dict get $corners $view]), written by flow/common/views.tcl"
puts $channel "   from the placed database: ideal clock, placement parasitics, no clock tree"
puts $channel "   or routing yet, so the clock latency is zero and the arcs are estimates. */"
puts -nonewline $channel $text
close $channel
