# Churchill-CCX top: settings of the clock tree and the stages after it
include flow/ccx_top/config.mk

# Clock tree
# The tree builder clocks the top's registers with LVT BUFx12f on M5. The tiles hang on a placed trunk
# of their own, balanced against that tree.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL = flow/scripts/top_pre_cts.tcl
export POST_CTS_TCL = flow/scripts/top_post_cts.tcl

# The tiles' layout, merged into the top's GDS
export ADDITIONAL_GDS = $(TILE_GDS)
export GDS_ALLOW_EMPTY = fake.*

# M8 and M9 carry only power and the platform gives them no resistance, which stops the final
# report's grid analysis.
export PRE_FINAL_REPORT_TCL = flow/scripts/top_layer_rc.tcl
