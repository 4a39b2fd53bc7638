# Global route setup

# Remove the congestion reports of earlier runs, since a route without overflow writes none
foreach report [glob -nocomplain $::env(REPORTS_DIR)/congestion*.rpt] {
  file delete $report
}

# Give M4 and M6 more room than the platform's cut of a quarter
# The trial routes overflowed by one track on these horizontal layers only, where the weight and accumulator SRAMs
# bring out their M4 pins. M6 is the only horizontal layer over the SRAMs, which block M1 to M4, so the traffic
# across the weight column comes down to the lanes on it, beside straps of the grid that take a share of its tracks.
set_global_routing_layer_adjustment M2-M7 $::env(ROUTE_ADJUSTMENT)
set_global_routing_layer_adjustment M4 $::env(ROUTE_ADJUSTMENT_M4)
set_global_routing_layer_adjustment M6 $::env(ROUTE_ADJUSTMENT_M6)

# Repair hold behind the global routes with a smaller margin than behind the tree, since the routes leave less to
# guess than the placement
set ::env(HOLD_SLACK_MARGIN) $::env(ROUTE_HOLD_SLACK_MARGIN)

# Pass the route stage's own hold options to the repair that follows
rename ::repair_timing_helper ::repair_timing_helper_plain
proc ::repair_timing_helper {args} {
  ::repair_timing_helper_plain {*}$args {*}$::env(ROUTE_HOLD_ARGS)
}
