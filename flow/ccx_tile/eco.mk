# Churchill-CCX tile: settings of the ECO on the routed database (flow/scripts/tile_eco.tcl)
include flow/ccx_tile/route.mk

# The routed database that the stage reads, and the stem of its extraction, report and database in the
# flow's folders
export ECO_INPUT = 5_3_fillcell.odb
export ECO_REPORT_STEM = 5_4_eco
# The whole tile is routed again from the guides, with the placement kept: routing only the nets around the
# changed cells stopped twice in the router's third pass with DRT-1231 on an untouched flop's D pin. The
# tile's first detailed route took 2 h 9 min on 6 threads.
export ECO_REROUTE = all

# A crossbar output whose slack at SS is under this many ps has its launch register hung on a new buffer
# ECO_SKEW_LEVELS nets above its own clock net, if the register's own inputs have at least
# ECO_SKEW_INPUT_SLACK ps. Run tile_eco_skew read its outputs 8 to 22 ps worse routed than on the ECO's
# estimate, hence the 20 ps.
export ECO_SKEW_SLACK = 20
export ECO_SKEW_LEVELS = 2
# Clock gates above the moved registers are clocked one buffer earlier as well.
export ECO_SKEW_GATES = 1
export ECO_SKEW_INPUT_SLACK = 80
# The registers that move hang on new buffers of at most this many registers each
export ECO_SKEW_GROUP = 8
# A clock leaf's registers whose clock slew at SS exceeds this many ps on the ECO's extraction go onto a buffer
# of their own. Sign-off's 60 ps at TT read 64.0 ps at SS here (run tile_slvt_route).
export ECO_LEAF_SLEW = 52
# Setup is repaired to 5 ps over zero on the extracted wires, and hold to 10 ps. This round's estimate leaves
# out the wires of the clock nets that it edits, so its hold figure is not final either way: a repair to 10 ps
# read -2.1 ps at FF once routed (run tile_slvt_route) and one to 20 ps -5.5 ps (run tile_eco_leaf), whose
# extra buffers took the cell area from 3,688.3 to 3,852.6 um2 and the utilization to 56.9%. The second round
# (eco2.mk) repairs hold on the routed result's own extraction.
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 10
