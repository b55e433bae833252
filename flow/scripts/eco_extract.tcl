# Parasitics of a routed database for its ECO (tile_eco.tcl, top_eco.tcl), extracted in a session of their
# own: the extraction rewrites every net's wire (1,271,529 wire elements of the routed tile became 238,057),
# and the detailed router, run on the rewritten database, read 352,143 violations halfway through its first
# pass.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_route.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_REPORT_STEM).spef
