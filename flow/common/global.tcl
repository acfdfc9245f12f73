# Global placement with timing at the slow and fast corners, ideal clocks
set previous_stage pdn
source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/place_setup.tcl
set reports $out/reports
file mkdir $reports

# Buffers
# Synthesis buffers go, and every port gets its own buffer.
remove_buffers
buffer_ports -inputs -outputs

global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/place_global.rpt
report_tns -digits 1 >> $reports/place_global.rpt

# Supplies of the port buffers
global_connect

write_db $out/global.odb
