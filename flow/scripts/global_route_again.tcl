# route again from scratch
# The repairs after the first route add several hundred hold buffers, and the
# incremental route around them leaves gcell edges over capacity. A full route of
# the repaired netlist clears them, so detailed routing starts from its guides.
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt -verbose
write_guides $::env(RESULTS_DIR)/route.guide
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
