# Slew and setup repair on the global route
#
# The flow's own repair at global route is off (top_pre_grt.tcl), since its hold repair legalizes the
# whole top after every few buffers. Slew and setup are repaired here on the global route's parasitics,
# with one legalization at the end. Hold is left to the ECO on the routed database.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper
repair_timing_helper -setup
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing
