# Eider-RTT final global route

# Route the repaired netlist again in full
# The incremental routes after each repair keep the first route of every net
# that the repair left alone, and on some placements they ended one track
# over on one edge. The guides for detailed routing come from this route.
# The router keeps the last report name given, which is that of the power
# recovery, so name the stage's report again to have an overflow of this
# route reach the flow's congestion report.
set congestion_report $::env(REPORTS_DIR)/congestion.rpt
file delete -force $congestion_report

# Clear the markers of the earlier routes
# The router writes the markers that an earlier route of the session left
# into this route's report, even when this route has none, so clear them.
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$markers != "NULL"} {
    odb::dbMarkerCategory_destroy $markers
}

global_route -congestion_iterations 50 -congestion_report_file $congestion_report -verbose

# Stop on any overflow
# Detailed routing starts only from a route that fits the adjusted capacity,
# and the router writes its report only when an edge overflows.
if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
    error "global_route_final: the route overflows the adjusted capacity, see $congestion_report"
}
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
