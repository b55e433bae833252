# Churchill-CCX top: settings of the clock tree and the stages after it
include flow/ccx_top/config.mk

# Clock tree
# A placed trunk of BUFx16f runs from the pin to the centre of the spine and branches to the tiles
# (top_pre_cts.tcl); the tree builder clocks the top's registers with LVT BUFx12f from a root at the
# centre, and top_post_cts.tcl balances them against the tiles.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL = flow/scripts/top_pre_cts.tcl
export POST_CTS_TCL = flow/scripts/top_post_cts.tcl

# Routing: M8 is blocked and named a routing layer for the routers, so that M7 keeps its capacity
# over the tiles (top_pre_grt.tcl), and the blockage goes after detailed routing (top_post_drt.tcl).
export PRE_GLOBAL_ROUTE_TCL = flow/scripts/top_pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = flow/scripts/top_post_grt.tcl
export POST_DETAIL_ROUTE_TCL = flow/scripts/top_post_drt.tcl
# An extra iteration of the global router took about four minutes on the top. It stops after 20 and
# hands what overflow is left to the detailed router rather than failing the stage.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 20 -congestion_report_iter_step 5 -allow_congestion -verbose

# From the clock tree on, the top's hold repair aims 5 ps over zero rather than the 10 ps of placement:
# its own hold paths are mostly scan shifts between neighbours, and the tiles keep their own margin
# for flat timing.
export HOLD_SLACK_MARGIN = 5

# The tiles' layout, merged into the top's GDS
export ADDITIONAL_GDS = $(TILE_GDS)
export GDS_ALLOW_EMPTY = fake.*

# M8 and M9 carry only power and the platform gives them no resistance, which stops the final
# report's grid analysis.
export PRE_FINAL_REPORT_TCL = flow/scripts/top_layer_rc.tcl

# The flow's metric reports after each stage took about 9 minutes at the top's clock tree step. The
# top's figures come from the sign-off run instead.
export SKIP_REPORT_METRICS = 1
