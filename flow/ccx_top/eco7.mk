# Churchill-CCX top: settings of the ECO's seventh round (flow/scripts/top_eco7.tcl) on the sixth round's
# database, with an extraction of its own
#
# The sign-off of run top_held_events passed setup at every corner through the tile's views as written, while
# flat timing read -47.0 ps at SS on 60 request-crossbar endpoints behind the tiles' request outputs. The views
# left out the 5% derates and the resistance of the tile's own wire between an output's driving cell and its
# pin (2.5 kOhm on rq_out_data[34]), so this round times the tile through the views that
# flow/scripts/view_derate.tcl moves onto sign-off's figures of the tile (TILE_DERATED, from the Makefile).
# Read through them, the same database gave -41.9 ps on 49 endpoints (runs/top_eco_round7.rst).
include flow/ccx_top/eco6.mk

export ECO_INPUT = 5_9_eco.odb
export ECO_REPORT_STEM = 5_10_eco

export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_DERATED)/ccx_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_DERATED)/ccx_tile_fast.lib

# A trial of this round to the repair (ECO_TRIAL) ended at +10.4 ps at SS through these views with the
# third round's margin of 10 ps, where flat timing had read the same database 5.1 ps worse than the views.
export ECO_SETUP_MARGIN = 15

# Clock pins over ECO_LEAF_SLEW ps at SS go onto new leaf buffers in groups at most ECO_LEAF_RADIUS um
# across; the third round's groups of up to six registers spread over the line-fill queue. At 44 ps the
# step takes 25 pins, among them u_linefill.fill_word[221] (46.0 ps), the latest clock pin of the complex
# (676.9 ps flat), behind 10.9 ps of wire from its leaf buffer.
export ECO_LEAF_SLEW = 44
export ECO_LEAF_RADIUS = 10

# The top's earliest clock pins in flat timing (run top_held_events: 526.1 to 537.0 ps, where the next is at
# 550.5 ps and the latest at 676.9 ps): the reset outputs to tiles 3 and 7 and the valid and credit registers
# beside those tiles. Each gets a delay buffer on its clock pin, and those at 526 ps a second one. Their
# setup slack was 116.9 ps or more and their hold slack at FF 184.9 ps or more at D, and each scan chain among
# them keeps its skew, since every register of it moves alike.
export ECO_CLOCK_DELAY_MASTER = BUFx12f_ASAP7_75t_L
export ECO_CLOCK_DELAY = \
  u_reset.tile_rst_n[3]$$_DFF_P_ u_reset.tile_rst_n[3]$$_DFF_P_ \
  u_reset.tile_rst_n[7]$$_DFF_P_ u_reset.tile_rst_n[7]$$_DFF_P_ \
  u_return_xbar.g_output[3].valid$$_SDFF_PN0_ u_return_xbar.g_output[3].valid$$_SDFF_PN0_ \
  u_return_xbar.g_output[7].valid$$_SDFF_PN0_ u_return_xbar.g_output[7].valid$$_SDFF_PN0_ \
  u_linefill.g_miss[7].u_buffer.credit$$_SDFF_PN0_ \
  u_request_xbar.g_output[7].valid$$_SDFF_PN0_ \
  u_return_xbar.g_input[3].u_buffer.credit$$_SDFF_PN0_ \
  u_request_xbar.g_output[3].valid$$_SDFF_PN0_
