# Churchill-CCX tile on OpenROAD-flow-scripts, ASAP7

export DESIGN_NAME = ccx_tile
export DESIGN_NICKNAME = ccx_tile
export PLATFORM = asap7

export SDC_FILE = constraints/ccx_tile.flow.sdc

# Kit macros
SRAM_NAMES = fakeram_256x64 fakeram_256x128 fakeram7_64x21 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# Corners for repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export CORNER = WC
# SLVT is loaded for the clock cells only; the dont-use list keeps it out of the logic.
export ASAP7_USE_VT = RVT LVT SLVT
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# ABC maps for 1080 ps, the period less the setup uncertainty and the 5% late derate.
export ABC_CLOCK_PERIOD_IN_PS = 1080

# Floorplan
export DIE_AREA = 0 0 133.272 119.61
export CORE_AREA = 1.08 1.08 132.192 118.53
export MACRO_PLACEMENT_TCL = flow/scripts/tile_macros.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = flow/scripts/tile_pdn.tcl
export POST_FLOORPLAN_TCL = flow/scripts/scan_swap.tcl

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scripts/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = flow/scripts/tile_pins.tcl
export POST_DETAIL_PLACE_TCL = flow/scripts/place_checks.tcl
export PLACE_DENSITY = 0.60
# A repair net with 62 loads was placed at 0.31 ns of slew and routed at 0.344 ns, over the 0.32 ns limit
# at SS: slews are repaired to 20% under the limit.
export SLEW_MARGIN = 20
export SCAN_CHAINS = core_clk:0 core_clk:1 core_clk:2 core_clk:3

# Clock tree and repair
# A tree of LVT BUFx12f on M5, to keep the insertion near the 200 ps that the tile is given
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
# Leaf clusters of at most 16 sinks within 30 um: with the tree builder's defaults one gated leaf net
# spanned 23 by 50 um and gave 69 ps of clock slew at TT, against 60 ps.
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 30
export PRE_CTS_TCL = flow/scripts/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/scripts/post_cts.tcl
export TIMING_SDC = $(SDC_FILE)
# Flat timing reads hold inside the tile a few ps worse than the tile alone, and the plan keeps 6 ps.
# A margin of 10 ps in repair left +3.5 ps after routing (2,871 hold buffers); 20 ps stopped at the
# resizer's buffer limit after 4,830.
export HOLD_SLACK_MARGIN = 14
# The flow's final report read -0.02 ps on the reset input's path to a clock-gate enable where sign-off read
# -5.7 ps (run tile_grid): setup is repaired to 10 ps over zero.
export SETUP_SLACK_MARGIN = 10

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
