# Churchill-CCX top: settings of the ECO on the routed database (flow/scripts/top_eco.tcl)
include flow/ccx_top/route.mk

# The routed database that the stage reads, and the stem of its extraction, report and database in the
# flow's folders
export ECO_INPUT = 5_3_fillcell.odb
export ECO_REPORT_STEM = 5_4_eco
# Only the nets around the changed cells are routed again: the top's first detailed route pass alone took
# about 85 minutes.
export ECO_REROUTE = changed
# Setup is repaired to 5 ps over zero on the extracted wires, hold to the 5 ps of the top's own flow
# (route.mk): the tiles keep their own margin for flat timing.
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 5
