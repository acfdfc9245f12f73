# Repair and legal placement from the global placement
set previous_stage global
source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/place_setup.tcl
set reports $out/reports
file mkdir $reports
estimate_parasitics -placement

# Electrical repair, then setup repair
repair_design -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/place_repair_design.rpt
report_tns -digits 1 >> $reports/place_repair_design.rpt
if {$::env(PLACE_REPAIR_TIMING)} {
  repair_timing -setup -verbose
}

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Supplies of the buffers that placement added
global_connect

write_db $out/place.odb
source $::env(FLOW_COMMON)/report.tcl
