# Top ECO on the routed database: setup and hold repaired on the extracted parasitics, with the routes kept
#
# Run by the Makefile after the route stage (ORFS 'run', RUN_SCRIPT). It reads 5_3_fillcell.odb and writes
# 5_4_eco.odb. The top's own repair after the global route (top_post_grt.tcl) leaves hold to this stage,
# since in the global router's incremental mode the resizer legalized the whole top after every few hold
# buffers (18 minutes for the first ten of 381 endpoints, run top_route_repair). Here the repair runs on
# the extraction with the global router idle, and legalization runs once, with every other cell locked.
# The parasitics come from eco_extract.tcl; the figures after the ECO are the finishing stage's and
# sign-off's.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_route.sdc

source [file join [file dirname [info script]] eco_util.tcl]

# The incremental global route at the end routes every net again, so it gets the route stage's layers,
# derates and M8 blockage: with the platform's own it ended in congestion (GRT-0116).
source [file join [file dirname [info script]] top_pre_grt.tcl]

eco_begin
eco_repair
eco_slacks "after repair, on the extraction and estimates for new wires"
eco_route {}

# M8 blockage out again
source [file join [file dirname [info script]] top_post_drt.tcl]
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_REPORT_STEM).odb
