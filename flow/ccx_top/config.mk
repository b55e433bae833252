# Churchill-CCX top on OpenROAD-flow-scripts, ASAP7

export DESIGN_NAME = ccx_top
export DESIGN_NICKNAME = ccx_top
export PLATFORM = asap7

export SDC_FILE = constraints/ccx_top.flow.sdc

# The SRAMs' Liberty declares the macros inside the tile's RTL, which synthesis reads but keeps as a
# black box.
SRAM_NAMES = fakeram_256x64 fakeram_256x128 fakeram7_64x21 fakeregfile_128x64
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# Tile views. The stages after synthesis get TILE_VIEWS, the folder of the tile's abstract and
# timing models.
ifneq ($(TILE_VIEWS),)
export ADDITIONAL_LEFS = $(TILE_VIEWS)/ccx_tile.lef
export ADDITIONAL_LIBS += $(TILE_VIEWS)/ccx_tile_typical.lib
endif

# Corners for repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(if $(TILE_VIEWS),$(TILE_VIEWS)/ccx_tile_slow.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(if $(TILE_VIEWS),$(TILE_VIEWS)/ccx_tile_fast.lib)

# Synthesis
export CORNER = WC
# SLVT is loaded for the clock cells only; the dont-use list keeps it out of the logic.
export ASAP7_USE_VT = RVT LVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = ccx_tile
export SYNTH_CANONICALIZE_TCL = flow/scripts/top_synth.tcl
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# ABC maps for 1080 ps, the core_clk period less the setup uncertainty and the 5% late derate.
export ABC_CLOCK_PERIOD_IN_PS = 1080

# Floorplan
export DIE_AREA = 0 0 594.216 329.94
export CORE_AREA = 2.16 2.16 592.056 327.78
export MACRO_PLACEMENT_TCL = flow/scripts/top_floorplan.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = flow/scripts/top_pdn.tcl
export POST_PDN_TCL = flow/scripts/top_post_pdn.tcl
export POST_FLOORPLAN_TCL = flow/scripts/scan_swap.tcl
export RESET_SYNCHRONIZED_PORTS = core_rst_n mem_rst_n

# Placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = flow/scripts/top_registers.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scripts/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = flow/scripts/top_pins.tcl
export POST_DETAIL_PLACE_TCL = flow/scripts/place_checks.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M7
# The memory port's 380 pins were packed at about 8 a micron at both ends of their region, more than
# M7 carries over the bottom tiles between the top's straps, and their wires overflowed along the die's
# edge (run top_spread_route). Five tracks apart they spread out, and a global route of the placement
# then ended without overflow.
export PLACE_PINS_ARGS = -min_distance 5 -min_distance_in_tracks
# At 0.60 the spine's centre held cells at 56 to 67% of its area from x = 200 to 375 um while its east
# quarter held under 10%, and the global router overflowed there, mostly on nets shorter than 100 um
# (run top_clock_route). At 0.40 the same cells spread over about half again as much of the spine.
export PLACE_DENSITY = 0.40
# With the crossbar gates of commit 7779d78 and the stock step bound of 1.05, the global placer's HPWL rose from
# 0.94 to 2.01 m within 35 iterations after its second timing-driven reweight (overflow 0.19), which it
# did not take for divergence, and the placement repair began at -807 ps (run top_xbar_gates). Without the
# second reweight it diverged at the same point and went back to a snapshot at overflow 0.25. With the step
# bounded at 1.03 it took 674 iterations and ended at overflow 0.099 and 0.94 m, with the mean position of
# each crossbar input within 60 um of where it lay before the RTL change.
export MAX_PLACE_STEP_COEF = 1.03
# Each cell keeps a site free on either side in global and detailed placement. Most of the violations
# that the detailed router left were end-of-line keep-outs at the cells' pins on M2 to M4 (top_step_103:
# 3,565 on M2, 2,367 on M3 and 2,702 on M4 of 9,945), gathered in the densest bins of the router port
# and the spine's centre, and the top's drop on the placed tall spine sat in the rails under the same
# packed cells (runs/top_ir.rst).
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export SCAN_CHAINS = core_clk:32 core_clk:33 core_clk:34 mem_clk:35
# The routability pass inflated cells and went back to its snapshot again and again in the register
# guides, so their placement never settled. Routing is judged at global route instead.
export GPL_ROUTABILITY_DRIVEN = 0
# Timing-driven global placement weights the nets of the longest paths, which pulls each credit
# register toward the arbitration logic that feeds it rather than toward its tile.
export GPL_TIMING_DRIVEN = 1
# Repair buffers that land over a tile or in a register guide may have to move further than the
# stock 27 um (500 sites, 100 rows) to a legal row. The limit here is in microns.
export DETAIL_PLACEMENT_ARGS = -max_displacement {1000 200}

# Clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/scripts/post_cts.tcl
export TIMING_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
