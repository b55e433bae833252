# Slew and setup repair on the global route
#
# The flow's own repair at global route is off (top_pre_grt.tcl), since its hold repair legalized the
# whole top after every few buffers. Slew and setup are repaired here on the global route's parasitics,
# in the flow's own order: each repair runs with the global router idle, and the legalization after it
# and the rerouting of what moved run in one incremental session. Run inside a single incremental
# session, the setup repair's first legalization stopped the stage with DRT-9419 (a hold buffer of the
# tree stage not found among the router's instances; run top_step_103). Hold is left to the ECO on the
# routed database (top_eco.tcl).
proc legalize_and_reroute {report} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/$report
  estimate_parasitics -global_routing
}

estimate_parasitics -global_routing
repair_design_helper
legalize_and_reroute congestion_post_repair_design.rpt
repair_timing_helper -setup
legalize_and_reroute congestion_post_repair_timing.rpt
