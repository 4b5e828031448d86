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
global_route -congestion_iterations 50 -congestion_report_file $congestion_report -verbose
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
