# Global route of the placed level as a congestion estimate
set previous_stage place
source $::env(FLOW_COMMON)/open.tcl
source $platform/setRC.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
file mkdir $out/reports
global_route -allow_congestion -verbose -congestion_iterations 5 \
  -congestion_report_file $out/reports/congestion.rpt
