# Global route behind the repairs

# Route every net again
# The incremental routes behind the repairs reroute only the nets that changed and their neighbours, and in one
# layout they left a gcell edge west of an accumulator bank one track over the adjusted capacity. A full route
# with its congestion rounds clears such edges.
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
