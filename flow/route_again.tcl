# Global route behind the repairs

# Size flip-flops down where the level asks for it, so that the routes, the clock's among them, reach the final cells
if {[info exists ::env(REGISTER_SIZE_MARGIN)] && $::env(REGISTER_SIZE_MARGIN) ne ""} {
  source [file join [file dirname [info script]] power_recovery.tcl]
  register_size_recovery $::env(REGISTER_SIZE_MARGIN) $::env(ROUTE_HOLD_SLACK_MARGIN)
  report_worst_slack -max
  report_worst_slack -min
}

# Route every net again
# The incremental routes behind the repairs reroute only the nets that changed and their neighbours, and in one
# layout they left a gcell edge west of an accumulator bank one track over the adjusted capacity. A full route
# with its congestion rounds clears such edges.
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
