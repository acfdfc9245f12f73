# The top's route stage: fill and detailed route as in the partitions
# (flow/common/route.tcl), with the router stopped after its seventh pass
# (iterations 0 to 6).
# These wires serve only the ECO stage: it extracts them for its repair and
# then takes every wire off for a route of the whole top (eco.tcl,
# eco_route.tcl), which runs the router to its end. The passes after the
# seventh only mend the last markers. On commit 4e55a7c, with 46 markers
# left, the ninth pass (the first "stubborn tiles" one) was killed at 45 GB
# on this 47 GB machine each time; a run stopped after the seventh pass
# ended with 53 markers and 27.8 GB at the most.
# Markers left here are counted in the route's DRC report, and the ECO
# stage never passes such a database through as it is.
set top_route_end_iter 6
rename detailed_route flow_detailed_route
proc detailed_route {args} {
  flow_detailed_route {*}$args -droute_end_iter $::top_route_end_iter
}
source $::env(FLOW_COMMON)/route.tcl
