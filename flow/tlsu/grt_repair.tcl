# repairs on the global routes
# The flow's own repair step is skipped so that hold can take the HB delay
# cells after setup is repaired, as in cts_repair.tcl.
estimate_parasitics -global_routing
report_clock_latency -include_internal_latency

# The tree was balanced on placement estimates, which let a branch run east
# and west over a partition. Over the partitions the top has no free
# horizontal layer, so the global routes take those branches round through the
# strips, up to 300 um further, and the registers behind them clock up to
# 200 ps late (top run 24). The tree is evened out again on the global routes
# before any repair, by the layout tool's own command where the make include
# gives it.
if {[info exists ::env(TOP_CLOCK_TREE_TOOL_TCL)]} {
  source $::env(TOP_CLOCK_TREE_TOOL_TCL)
}
source [file join [file dirname [info script]] partition_clock.tcl]
tlsu_align_partition_clock {estimate_parasitics -global_routing}
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_clock_latency -include_internal_latency

repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing_helper -setup
unset_dont_use [get_lib_cells */HB*]
repair_timing_helper -hold -max_buffer_percent 40
set_dont_use [get_lib_cells */HB*]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
report_worst_slack -max
report_worst_slack -min
