# Churchill-CCX: implementation flow, sign-off runs and tests

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
BUILD := build
PYTHON := python3

export TMPDIR := /tmp

.DEFAULT_GOAL := ci
.DELETE_ON_ERROR:

# The platform assigns DONT_USE_CELLS with '=', so it is set on the command line. DFFHQx4 has no
# scan twin; leaving it out maps every flop to DFFHQN, which the scan swap turns into SDFH. SLVT cells
# serve only the clock trees, whose scripts place or swap them by name.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL

# The flow's steps are phony goals without an order among them, so the flow runs with -j1: under
# the jobserver of 'make -j' they ran side by side, and synthesis started before its input existed.
FLOW_MAKE := $(MAKE) -j1 --no-print-directory

files_of = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# A stage runs again when the content of its inputs changes, whatever their dates. Each stage
# depends on a key, a digest of its input files, settings and tools, which $(call key,FILES,SETTINGS)
# rewrites only when the digest differs.
TOOLS := $(shell yosys -V; openroad -version; cat $(FLOW_HOME)/../.git/HEAD 2>/dev/null)

define key
@mkdir -p $(@D)
@sha1sum $(1) > $@.inputs
@digest=$$( { printf '%s\n' '$(2)' '$(TOOLS)'; cat $@.inputs; } | sha1sum | cut -d' ' -f1 ); \
  if [ "$$(cat $@ 2>/dev/null)" != "$$digest" ]; then echo "$$digest" > $@; fi
endef

# A query in the constraints that matches nothing is only a warning in OpenSTA, so the logs are read.
define unmatched_constraints
@! grep -H -E '\[WARNING STA-[0-9]+\] .*(not found\.|no valid objects)' $(1)
endef

FORCE:

# Tile
TILE_JSON := designs/ccx_tile.json
TILE_RTL := $(call files_of,$(TILE_JSON))
TILE_CONFIG := flow/ccx_tile/config.mk
TILE_WORK := $(BUILD)/ccx_tile
TILE_RESULTS := $(TILE_WORK)/results/asap7/ccx_tile/base
TILE_LOGS := $(TILE_WORK)/logs/asap7/ccx_tile/base
TILE_SDC := constraints/ccx_tile.flow.sdc constraints/ccx_tile.func.sdc /opt/signoff/sdc.tcl
TILE_FLOW := $(FLOW_MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TILE_CONFIG) \
  WORK_HOME=$(TILE_WORK) NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(TILE_RTL)" DONT_USE_CELLS="$(DONT_USE_CELLS)"

TILE_ROUTE_FLOW := $(TILE_FLOW) DESIGN_CONFIG=flow/ccx_tile/route.mk

$(TILE_WORK)/synth.key: FORCE
	$(call key,$(TILE_JSON) $(TILE_RTL) $(TILE_CONFIG) $(TILE_SDC),$(DONT_USE_CELLS))

$(TILE_WORK)/floorplan.key: $(TILE_WORK)/synth.key FORCE
	$(call key,$(TILE_WORK)/synth.key $(TILE_CONFIG) flow/scripts/tile_macros.tcl flow/scripts/tile_pdn.tcl \
	  flow/scripts/scan_swap.tcl flow/scripts/scan_util.tcl,)

$(TILE_WORK)/place.key: $(TILE_WORK)/floorplan.key FORCE
	$(call key,$(TILE_WORK)/floorplan.key flow/scripts/tile_pins.tcl flow/scripts/scan_stitch.tcl \
	  flow/scripts/scan_util.tcl flow/scripts/place_checks.tcl,)

$(TILE_WORK)/cts.key: $(TILE_WORK)/place.key FORCE
	$(call key,$(TILE_WORK)/place.key flow/scripts/pre_cts.tcl flow/scripts/post_cts.tcl,)

# The top's views of the tile, from the routed tile and its extracted parasitics, or from the
# clocked tile (TILE_VIEW_STAGE=cts) while the tile is not routed yet. Each corner is written in a
# session of its own, since with several corners loaded every view gets the slow corner's
# clock-to-output.
TILE_VIEW_STAGE ?= final
TILE_VIEW_ODB := $(if $(filter cts,$(TILE_VIEW_STAGE)),4_cts.odb,6_final.odb)
TILE_VIEW_SPEF := $(if $(filter cts,$(TILE_VIEW_STAGE)),,$(TILE_RESULTS)/6_final.spef)

$(TILE_WORK)/route.key: $(TILE_WORK)/cts.key FORCE
	$(call key,$(TILE_WORK)/cts.key flow/ccx_tile/route.mk,)

$(TILE_WORK)/eco.key: $(TILE_WORK)/route.key FORCE
	$(call key,$(TILE_WORK)/route.key flow/ccx_tile/eco.mk flow/scripts/eco_extract.tcl flow/scripts/eco_util.tcl \
	  flow/scripts/tile_eco.tcl,)

$(TILE_WORK)/eco2.key: $(TILE_WORK)/eco.key FORCE
	$(call key,$(TILE_WORK)/eco.key flow/ccx_tile/eco2.mk,)

$(TILE_WORK)/final.key: $(TILE_WORK)/eco2.key FORCE
	$(call key,$(TILE_WORK)/eco2.key,)

$(TILE_WORK)/views.key: $(TILE_WORK)/$(TILE_VIEW_STAGE).key FORCE
	$(call key,$(TILE_WORK)/$(TILE_VIEW_STAGE).key flow/scripts/views.tcl constraints/ccx_tile.func.sdc,$(TILE_VIEW_STAGE))

$(TILE_WORK)/synth.done: $(TILE_WORK)/synth.key
	$(TILE_FLOW) clean_synth
	$(TILE_FLOW) do-yosys-canonicalize do-yosys do-1_synth
	$(call unmatched_constraints,$(TILE_LOGS)/1_synth.log)
	touch $@

$(TILE_WORK)/floorplan.done: $(TILE_WORK)/floorplan.key $(TILE_WORK)/synth.done
	$(TILE_FLOW) do-floorplan
	$(call unmatched_constraints,$(TILE_LOGS)/2_1_floorplan.log)
	touch $@

$(TILE_WORK)/place.done: $(TILE_WORK)/place.key $(TILE_WORK)/floorplan.done
	$(TILE_FLOW) do-place
	touch $@

$(TILE_WORK)/cts.done: $(TILE_WORK)/cts.key $(TILE_WORK)/place.done
	$(TILE_FLOW) clean_cts
	$(TILE_FLOW) do-cts
	$(call unmatched_constraints,$(TILE_LOGS)/4_1_cts.log)
	touch $@

$(TILE_WORK)/route.done: $(TILE_WORK)/route.key $(TILE_WORK)/cts.done
	$(TILE_ROUTE_FLOW) clean_route
	$(TILE_ROUTE_FLOW) do-route
	touch $@

# The ECO on the routed database (runs/tile_eco.rst) reads the route stage's 5_3_fillcell.odb and writes
# 5_4_eco.odb; the tile's second round reads that and writes 5_5_eco.odb. The last round's database becomes
# the 5_route.odb that the finishing stage reads. ORFS's 'run' pipes its log through tee, so the stage is
# also judged by its report's last line, which must count no violation.
# $(1) is the level's work folder, $(2) its flow command, $(3) its ECO settings, $(4) its ECO script and
# $(5) the round's stem (ECO_REPORT_STEM).
define eco_stage
	rm -f $(1)/reports/asap7/$(notdir $(1))/base/$(5).txt
	$(2) DESIGN_CONFIG=$(3) run RUN_SCRIPT=flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=$(5)_extract
	$(2) DESIGN_CONFIG=$(3) run RUN_SCRIPT=$(4) RUN_LOG_NAME_STEM=$(5)
	tail -1 $(1)/reports/asap7/$(notdir $(1))/base/$(5).txt | grep -q '^detailed routing left 0 violations$$'
	cp $(1)/results/asap7/$(notdir $(1))/base/$(5).odb $(1)/results/asap7/$(notdir $(1))/base/5_route.odb
endef

$(TILE_WORK)/eco.done: $(TILE_WORK)/eco.key $(TILE_WORK)/route.done
	$(call eco_stage,$(TILE_WORK),$(TILE_FLOW),flow/ccx_tile/eco.mk,flow/scripts/tile_eco.tcl,5_4_eco)
	touch $@

$(TILE_WORK)/eco2.done: $(TILE_WORK)/eco2.key $(TILE_WORK)/eco.done
	$(call eco_stage,$(TILE_WORK),$(TILE_FLOW),flow/ccx_tile/eco2.mk,flow/scripts/tile_eco.tcl,5_5_eco)
	touch $@

$(TILE_WORK)/final.done: $(TILE_WORK)/final.key $(TILE_WORK)/eco2.done
	$(TILE_ROUTE_FLOW) do-finish
	$(TILE_ROUTE_FLOW) do-gds
	touch $@

# Each corner's view is written in a session of its own, since with several corners loaded every
# view gets the slow corner's clock-to-output.
tile_libs = $(shell $(TILE_FLOW) print-$(1)_LIB_FILES | sed -n 's/^$(1)_LIB_FILES: //p')

define tile_view
VIEW_DESIGN=ccx_tile VIEW_SDC=constraints/ccx_tile.func.sdc VIEW_CORNER=$(1) VIEW_LIB_FILES="$(call tile_libs,$(2))" \
  VIEW_ODB=$(TILE_RESULTS)/$(TILE_VIEW_ODB) VIEW_SPEF=$(TILE_VIEW_SPEF) VIEW_RESULTS=$(TILE_RESULTS) FLOW_HOME=$(FLOW_HOME) \
  openroad -exit -no_splash -threads $(NUM_CORES) flow/scripts/views.tcl > $(TILE_LOGS)/views_$(1).log
endef

$(TILE_WORK)/views.done: $(TILE_WORK)/views.key $(TILE_WORK)/$(TILE_VIEW_STAGE).done
	$(call tile_view,slow,SLOW)
	$(call tile_view,fast,FAST)
	$(call tile_view,typical,TYPICAL)
	touch $@

# The tile's views moved onto sign-off's figures of the tile (flow/scripts/view_derate.tcl), one session a
# view: setup and hold arcs with the derates, and each output's tables timed through the tile's own wire at
# every load of their index. The top's timing reads these from its seventh ECO round on, and so do its
# sign-off, its views and the hand-off; flat timing reads the tile's netlist instead.
TILE_DERATED := $(TILE_WORK)/derated

$(TILE_WORK)/derate.key: $(TILE_WORK)/views.key FORCE
	$(call key,$(TILE_WORK)/views.key flow/scripts/view_derate.tcl constraints/ccx_tile.func.sdc /opt/signoff/sdc.tcl,)

define tile_derate
DERATE_DESIGN=ccx_tile DERATE_SDC=constraints/ccx_tile.func.sdc DERATE_LIB_FILES="$(call tile_libs,$(2))" \
  DERATE_ODB=$(TILE_RESULTS)/$(TILE_VIEW_ODB) DERATE_SPEF=$(TILE_VIEW_SPEF) DERATE_VIEW=$(TILE_RESULTS)/ccx_tile_$(1).lib \
  DERATE_OUTPUT_ARC=$(3) DERATE_OUTPUT=$(TILE_DERATED)/ccx_tile_$(1).lib DERATE_REPORT=$(TILE_DERATED)/offsets_$(1).txt \
  DERATE_WORK=$(TILE_DERATED)/work_$(1) FLOW_HOME=$(FLOW_HOME) \
  openroad -exit -no_splash -threads $(NUM_CORES) flow/scripts/view_derate.tcl < /dev/null > $(TILE_LOGS)/derate_$(1).log
endef

# The stages that read the derated views depend on their content (derated.sum, rewritten only when it
# changes), not on the script that wrote them.
$(TILE_WORK)/derate.done: $(TILE_WORK)/derate.key $(TILE_WORK)/views.done
	rm -rf $(TILE_DERATED)
	mkdir -p $(TILE_DERATED)
	$(call tile_derate,slow,SLOW,late)
	$(call tile_derate,fast,FAST,early)
	$(call tile_derate,typical,TYPICAL,late)
	cd $(TILE_DERATED) && sha1sum ccx_tile_slow.lib ccx_tile_fast.lib ccx_tile_typical.lib > $(abspath $(TILE_WORK))/derated.sum.new
	cmp -s $(TILE_WORK)/derated.sum.new $(TILE_WORK)/derated.sum || mv $(TILE_WORK)/derated.sum.new $(TILE_WORK)/derated.sum
	rm -f $(TILE_WORK)/derated.sum.new
	touch $@

$(TILE_WORK)/derated.sum: $(TILE_WORK)/derate.done
	@test -f $@

# Top
TOP_JSON := design.json
TOP_RTL := $(call files_of,$(TOP_JSON))
TOP_CONFIG := flow/ccx_top/config.mk
TOP_WORK := $(BUILD)/ccx_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/ccx_top/base
TOP_LOGS := $(TOP_WORK)/logs/asap7/ccx_top/base
TOP_REPORTS := $(TOP_WORK)/reports/asap7/ccx_top/base
TOP_SDC := constraints/ccx_top.flow.sdc constraints/ccx_top.func.sdc constraints/ccx_top.tile_latency.sdc \
  /opt/signoff/sdc.tcl
TOP_FLOW := $(FLOW_MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) \
  WORK_HOME=$(TOP_WORK) NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(TOP_RTL)" DONT_USE_CELLS="$(DONT_USE_CELLS)"
TOP_PLACED_FLOW := $(TOP_FLOW) TILE_VIEWS=$(TILE_RESULTS)
TOP_ROUTE_FLOW := $(TOP_PLACED_FLOW) DESIGN_CONFIG=flow/ccx_top/route.mk TILE_GDS=$(TILE_RESULTS)/6_final.gds

$(TOP_WORK)/synth.key: FORCE
	$(call key,$(TOP_JSON) $(TOP_RTL) $(TOP_CONFIG) $(TOP_SDC) flow/scripts/top_synth.tcl,$(DONT_USE_CELLS))

$(TOP_WORK)/floorplan.key: $(TOP_WORK)/synth.key $(TILE_WORK)/views.key FORCE
	$(call key,$(TOP_WORK)/synth.key $(TILE_WORK)/views.key $(TOP_CONFIG) flow/scripts/top_floorplan.tcl \
	  flow/scripts/top_pdn.tcl flow/scripts/top_post_pdn.tcl flow/scripts/scan_swap.tcl flow/scripts/scan_util.tcl,)

$(TOP_WORK)/place.key: $(TOP_WORK)/floorplan.key FORCE
	$(call key,$(TOP_WORK)/floorplan.key flow/scripts/top_registers.tcl flow/scripts/top_pins.tcl flow/scripts/scan_stitch.tcl \
	  flow/scripts/scan_util.tcl flow/scripts/place_checks.tcl,)

$(TOP_WORK)/cts.key: $(TOP_WORK)/place.key FORCE
	$(call key,$(TOP_WORK)/place.key flow/ccx_top/route.mk flow/scripts/top_pre_cts.tcl flow/scripts/top_post_cts.tcl \
	  flow/scripts/scan_restitch.tcl flow/scripts/scan_util.tcl,)

$(TOP_WORK)/route.key: $(TOP_WORK)/cts.key FORCE
	$(call key,$(TOP_WORK)/cts.key flow/scripts/top_pre_grt.tcl flow/scripts/top_post_grt.tcl flow/scripts/top_post_drt.tcl,)

$(TOP_WORK)/eco.key: $(TOP_WORK)/route.key FORCE
	$(call key,$(TOP_WORK)/route.key flow/ccx_top/eco.mk flow/scripts/eco_extract.tcl flow/scripts/eco_util.tcl \
	  flow/scripts/top_eco.tcl,)

$(TOP_WORK)/eco2.key: $(TOP_WORK)/eco.key FORCE
	$(call key,$(TOP_WORK)/eco.key flow/ccx_top/eco2.mk flow/scripts/top_eco2.tcl,)

$(TOP_WORK)/eco3.key: $(TOP_WORK)/eco2.key FORCE
	$(call key,$(TOP_WORK)/eco2.key flow/ccx_top/eco3.mk,)

$(TOP_WORK)/eco4.key: $(TOP_WORK)/eco3.key FORCE
	$(call key,$(TOP_WORK)/eco3.key flow/ccx_top/eco4.mk flow/scripts/top_eco4.tcl,)

$(TOP_WORK)/eco5.key: $(TOP_WORK)/eco4.key FORCE
	$(call key,$(TOP_WORK)/eco4.key flow/ccx_top/eco5.mk,)

$(TOP_WORK)/eco6.key: $(TOP_WORK)/eco5.key FORCE
	$(call key,$(TOP_WORK)/eco5.key flow/ccx_top/eco6.mk flow/scripts/top_trunk_plain.tcl,)

$(TOP_WORK)/eco7.key: $(TOP_WORK)/eco6.key FORCE
	$(call key,$(TOP_WORK)/eco6.key flow/ccx_top/eco7.mk flow/scripts/eco_util.tcl flow/scripts/top_eco7.tcl,)

$(TOP_WORK)/eco8.key: $(TOP_WORK)/eco7.key FORCE
	$(call key,$(TOP_WORK)/eco7.key flow/ccx_top/eco8.mk flow/scripts/top_eco8.tcl flow/scripts/top_grid_eco.tcl,)

$(TOP_WORK)/final.key: $(TOP_WORK)/eco8.key $(TILE_WORK)/final.key FORCE
	$(call key,$(TOP_WORK)/eco8.key $(TILE_WORK)/final.key flow/scripts/top_layer_rc.tcl,)

# The top's netlist is synthesized with the tile as a black box, so it needs no view of the tile.
$(TOP_WORK)/synth.done: $(TOP_WORK)/synth.key
	$(TOP_FLOW) clean_synth
	$(TOP_FLOW) do-yosys-canonicalize do-yosys
	touch $@

$(TOP_WORK)/floorplan.done: $(TOP_WORK)/floorplan.key $(TOP_WORK)/synth.done $(TILE_WORK)/views.done
	$(TOP_PLACED_FLOW) do-1_synth do-floorplan
	$(call unmatched_constraints,$(TOP_LOGS)/1_synth.log $(TOP_LOGS)/2_1_floorplan.log)
	touch $@

# The top's placement ends with a timing repair, whose result goes on to the clock tree.
$(TOP_WORK)/place.done: $(TOP_WORK)/place.key $(TOP_WORK)/floorplan.done
	$(TOP_PLACED_FLOW) do-place
	$(TOP_PLACED_FLOW) do-3_6_place_repair_timing
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb
	touch $@

$(TOP_WORK)/cts.done: $(TOP_WORK)/cts.key $(TOP_WORK)/place.done
	$(TOP_ROUTE_FLOW) clean_cts
	$(TOP_ROUTE_FLOW) do-cts
	$(call unmatched_constraints,$(TOP_LOGS)/4_1_cts.log)
	touch $@

$(TOP_WORK)/route.done: $(TOP_WORK)/route.key $(TOP_WORK)/cts.done
	$(TOP_ROUTE_FLOW) clean_route
	$(TOP_ROUTE_FLOW) do-route
	touch $@

$(TOP_WORK)/eco.done: $(TOP_WORK)/eco.key $(TOP_WORK)/route.done
	$(call eco_stage,$(TOP_WORK),$(TOP_ROUTE_FLOW),flow/ccx_top/eco.mk,flow/scripts/top_eco.tcl,5_4_eco)
	touch $@

# The second round reads the first's routed database with its own extraction (flow/ccx_top/eco2.mk).
$(TOP_WORK)/eco2.done: $(TOP_WORK)/eco2.key $(TOP_WORK)/eco.done
	$(call eco_stage,$(TOP_WORK),$(TOP_ROUTE_FLOW),flow/ccx_top/eco2.mk,flow/scripts/top_eco2.tcl,5_5_eco)
	touch $@

# The third round runs the second's script on its routed result (flow/ccx_top/eco3.mk).
$(TOP_WORK)/eco3.done: $(TOP_WORK)/eco3.key $(TOP_WORK)/eco2.done
	$(call eco_stage,$(TOP_WORK),$(TOP_ROUTE_FLOW),flow/ccx_top/eco3.mk,flow/scripts/top_eco2.tcl,5_6_eco)
	touch $@

# The fourth round rebuilds the memory port's chains (flow/scripts/top_eco4.tcl).
$(TOP_WORK)/eco4.done: $(TOP_WORK)/eco4.key $(TOP_WORK)/eco3.done
	$(call eco_stage,$(TOP_WORK),$(TOP_ROUTE_FLOW),flow/ccx_top/eco4.mk,flow/scripts/top_eco4.tcl,5_7_eco)
	touch $@

# The fifth round runs the fourth's script on its routed result (flow/ccx_top/eco5.mk).
$(TOP_WORK)/eco5.done: $(TOP_WORK)/eco5.key $(TOP_WORK)/eco4.done
	$(call eco_stage,$(TOP_WORK),$(TOP_ROUTE_FLOW),flow/ccx_top/eco5.mk,flow/scripts/top_eco4.tcl,5_8_eco)
	touch $@

# The sixth round draws the core_clk trunk's wires at the layers' own width (flow/scripts/top_trunk_plain.tcl,
# flow/ccx_top/eco6.mk). It changes no cell and no route, so it needs no extraction.
$(TOP_WORK)/eco6.done: $(TOP_WORK)/eco6.key $(TOP_WORK)/eco5.done
	rm -f $(TOP_REPORTS)/5_9_eco.txt
	$(TOP_ROUTE_FLOW) DESIGN_CONFIG=flow/ccx_top/eco6.mk run RUN_SCRIPT=flow/scripts/top_trunk_plain.tcl \
	  RUN_LOG_NAME_STEM=5_9_eco
	tail -1 $(TOP_REPORTS)/5_9_eco.txt | grep -q '^trunk: [1-9][0-9]* nets drawn at the layers'"'"' own width$$'
	cp $(TOP_RESULTS)/5_9_eco.odb $(TOP_RESULTS)/5_route.odb
	touch $@

# The seventh round times the tile through its derated views (flow/ccx_top/eco7.mk, flow/scripts/top_eco7.tcl).
$(TOP_WORK)/eco7.done: $(TOP_WORK)/eco7.key $(TOP_WORK)/eco6.done $(TILE_WORK)/derated.sum
	$(call eco_stage,$(TOP_WORK),$(TOP_ROUTE_FLOW) TILE_DERATED=$(TILE_DERATED),flow/ccx_top/eco7.mk,flow/scripts/top_eco7.tcl,5_10_eco)
	touch $@

# The eighth round buffers slow tile outputs, swaps thresholds, routes the changed nets and reworks the
# grid's M8 and M9 (flow/scripts/top_eco8.tcl, flow/ccx_top/eco8.mk).
$(TOP_WORK)/eco8.done: $(TOP_WORK)/eco8.key $(TOP_WORK)/eco7.done $(TILE_WORK)/derated.sum
	rm -f $(TOP_REPORTS)/5_11_eco.txt
	$(TOP_ROUTE_FLOW) TILE_DERATED=$(TILE_DERATED) DESIGN_CONFIG=flow/ccx_top/eco8.mk run \
	  RUN_SCRIPT=flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_11_eco_extract
	$(TOP_ROUTE_FLOW) TILE_DERATED=$(TILE_DERATED) DESIGN_CONFIG=flow/ccx_top/eco8.mk run \
	  RUN_SCRIPT=flow/scripts/top_eco8.tcl RUN_LOG_NAME_STEM=5_11_eco
	grep -q -e '^detailed routing left 0 violations$$' -e '^no signal routed$$' $(TOP_REPORTS)/5_11_eco.txt
	tail -1 $(TOP_REPORTS)/5_11_eco.txt | grep -q '^grid: M8 and M9 reworked$$'
	cp $(TOP_RESULTS)/5_11_eco.odb $(TOP_RESULTS)/5_route.odb
	touch $@

$(TOP_WORK)/final.done: $(TOP_WORK)/final.key $(TOP_WORK)/eco8.done $(TILE_WORK)/final.done
	$(TOP_ROUTE_FLOW) do-finish
	$(TOP_ROUTE_FLOW) do-gds
	touch $@

# Hand-off views of the complex, written like the tile's from the routed and extracted top
$(TOP_WORK)/views.key: $(TOP_WORK)/final.key FORCE
	$(call key,$(TOP_WORK)/final.key flow/scripts/views.tcl constraints/ccx_top.func.sdc,)

define top_view
VIEW_DESIGN=ccx_top VIEW_SDC=constraints/ccx_top.func.sdc VIEW_CORNER=$(1) \
  VIEW_LIB_FILES="$(call tile_libs,$(2)) $(TILE_DERATED)/ccx_tile_$(1).lib" VIEW_ODB=$(TOP_RESULTS)/6_final.odb \
  VIEW_SPEF=$(TOP_RESULTS)/6_final.spef VIEW_RESULTS=$(TOP_RESULTS) FLOW_HOME=$(FLOW_HOME) \
  openroad -exit -no_splash -threads $(NUM_CORES) flow/scripts/views.tcl < /dev/null > $(TOP_LOGS)/views_$(1).log
endef

$(TOP_WORK)/views.done: $(TOP_WORK)/views.key $(TOP_WORK)/final.done $(TILE_WORK)/derated.sum
	$(call top_view,slow,SLOW)
	$(call top_view,fast,FAST)
	$(call top_view,typical,TYPICAL)
	touch $@

# Stages by level
.PHONY: ccx_tile-synth ccx_tile-floorplan ccx_tile-place ccx_tile-cts ccx_tile-route ccx_tile-eco ccx_tile-eco2 \
  ccx_tile-final ccx_tile-views ccx_tile-derate
ccx_tile-synth: $(TILE_WORK)/synth.done
ccx_tile-floorplan: $(TILE_WORK)/floorplan.done
ccx_tile-place: $(TILE_WORK)/place.done
ccx_tile-cts: $(TILE_WORK)/cts.done
ccx_tile-route: $(TILE_WORK)/route.done
ccx_tile-eco: $(TILE_WORK)/eco.done
ccx_tile-eco2: $(TILE_WORK)/eco2.done
ccx_tile-final: $(TILE_WORK)/final.done
ccx_tile-views: $(TILE_WORK)/views.done
ccx_tile-derate: $(TILE_WORK)/derate.done

.PHONY: ccx_top-synth ccx_top-floorplan ccx_top-place ccx_top-cts ccx_top-route ccx_top-eco ccx_top-eco2 ccx_top-eco3 ccx_top-eco4 ccx_top-eco5 ccx_top-eco6 ccx_top-eco7 ccx_top-eco8 ccx_top-final \
  ccx_top-views
ccx_top-synth: $(TOP_WORK)/synth.done
ccx_top-floorplan: $(TOP_WORK)/floorplan.done
ccx_top-place: $(TOP_WORK)/place.done
ccx_top-cts: $(TOP_WORK)/cts.done
ccx_top-route: $(TOP_WORK)/route.done
ccx_top-eco: $(TOP_WORK)/eco.done
ccx_top-eco2: $(TOP_WORK)/eco2.done
ccx_top-eco3: $(TOP_WORK)/eco3.done
ccx_top-eco4: $(TOP_WORK)/eco4.done
ccx_top-eco5: $(TOP_WORK)/eco5.done
ccx_top-eco6: $(TOP_WORK)/eco6.done
ccx_top-eco7: $(TOP_WORK)/eco7.done
ccx_top-eco8: $(TOP_WORK)/eco8.done
ccx_top-final: $(TOP_WORK)/final.done
ccx_top-views: $(TOP_WORK)/views.done

# Hand-off SDC, its check and the collected views
include flow/handoff.mk

# Pictures of the placed and routed levels
flow_setting = $(shell $(1) print-$(2) | sed -n 's/^$(2): //p')
flow_lefs = $(foreach name,TECH_LEF SC_LEF ADDITIONAL_LEFS,$(call flow_setting,$(1),$(name)))

define layout_image
IMAGE_ODB=$(1)/$(3).odb IMAGE_DEF=$(1)/$(3)_image.def IMAGE_PNG=$@ IMAGE_LEFS="$(2)" \
  openroad -exit -no_splash scripts/layout_image.tcl
endef

.PHONY: images
images: runs/ccx_tile_place.png runs/ccx_tile_route.png runs/ccx_top_place.png runs/ccx_top_route.png

runs/ccx_tile_place.png: $(TILE_WORK)/place.done scripts/layout_image.tcl scripts/layout_image.py
	$(call layout_image,$(TILE_RESULTS),$(call flow_lefs,$(TILE_FLOW)),3_place)

runs/ccx_tile_route.png: $(TILE_WORK)/final.done scripts/layout_image.tcl scripts/layout_image.py
	$(call layout_image,$(TILE_RESULTS),$(call flow_lefs,$(TILE_FLOW)),6_final)

runs/ccx_top_place.png: $(TOP_WORK)/place.done scripts/layout_image.tcl scripts/layout_image.py
	$(call layout_image,$(TOP_RESULTS),$(call flow_lefs,$(TOP_PLACED_FLOW)),3_place)
runs/ccx_top_route.png: $(TOP_WORK)/final.done scripts/layout_image.tcl scripts/layout_image.py
	$(call layout_image,$(TOP_RESULTS),$(call flow_lefs,$(TOP_ROUTE_FLOW)),6_final)

# Floorplan and scan targets of the placed tile
.PHONY: check-floorplan
check-floorplan: $(TILE_WORK)/place.done
	openroad -exit -no_splash scripts/check_floorplan.tcl

# Sign-off
# The bench passes, so its mutants and its coverage run with it.
SIGNOFF_FAST := lock,design,bench,coverage,mutants

.PHONY: bench bench-ccx_tile bench-ccx_top early early-ccx_tile early-ccx_top signoff
bench: bench-ccx_tile bench-ccx_top

bench-ccx_tile bench-ccx_top: bench-%:
	signoff run signoff/$*.toml --only $(SIGNOFF_FAST) --out $(BUILD)/signoff/$*.bench

early: early-ccx_tile early-ccx_top

early-ccx_tile: $(TILE_WORK)/place.done
	signoff run signoff/ccx_tile.toml --early $(TILE_RESULTS)/3_place.odb --out $(BUILD)/signoff/ccx_tile.early

early-ccx_top: $(TOP_WORK)/synth.done
	signoff run signoff/ccx_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(BUILD)/signoff/ccx_top.early

# Sign-off of both routed levels, then the project's own checks of what the command does not measure.
# Every step runs, and the target fails at the end if any step failed.
SIGNOFF_STEPS := signoff-ccx_tile signoff-ccx_top flat-timing flat-clock flat-ir floorplan-targets \
  scan-shift-sim four-state-sim

.PHONY: signoff signoff-ccx_tile signoff-ccx_top flat-timing flat-clock top-ir flat-ir floorplan-targets \
  scan-shift-sim four-state-sim
signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed" >&2; exit 1; fi

signoff-ccx_tile: $(TILE_WORK)/final.done
	signoff run signoff/ccx_tile.toml --out $(BUILD)/signoff/ccx_tile

signoff-ccx_top: $(TOP_WORK)/final.done $(TILE_WORK)/derated.sum
	signoff run signoff/ccx_top.toml --out $(BUILD)/signoff/ccx_top

# Flat timing and clock read the standard cells and SRAMs of the tile's corner lists, never the
# tile's own Liberty view, so that every tile is timed through its netlist.
FLAT_INPUTS = FLAT_TILE_NETLIST=$(TILE_RESULTS)/6_final.v FLAT_TOP_NETLIST=$(TOP_RESULTS)/6_final.v \
  FLAT_TILE_SPEF=$(TILE_RESULTS)/6_final.spef FLAT_TOP_SPEF=$(TOP_RESULTS)/6_final.spef

flat-timing: $(TILE_WORK)/final.done $(TOP_WORK)/final.done
	@mkdir -p $(BUILD)/flat
	@failed=0; \
	for corner in slow fast; do for mode in func shift; do \
	  libs=$$( [ $$corner = slow ] && echo "$(call tile_libs,SLOW)" || echo "$(call tile_libs,FAST)" ); \
	  $(FLAT_INPUTS) FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_LIBS="$$libs" \
	    FLAT_REPORT=$(BUILD)/flat/timing_$${corner}_$$mode.txt \
	    sta -no_splash -exit -threads $(NUM_CORES) scripts/flat_timing.tcl || failed=1; \
	done; done; exit $$failed

flat-clock: $(TILE_WORK)/final.done $(TOP_WORK)/final.done
	@mkdir -p $(BUILD)/flat
	$(FLAT_INPUTS) FLAT_LIBS="$(call tile_libs,SLOW)" FLAT_REPORT=$(BUILD)/flat/clock.txt \
	  sta -no_splash -exit -threads $(NUM_CORES) scripts/flat_clock.tcl

# An IR analysis of the top of our own, fed at the bumps, with each tile at the power of the tile's sign-off
# run and every signal pin of the top's cells switching once a core_clk cycle. It is no part of make signoff:
# signoff's IR check of the top runs, and psm here takes the layers' resistance from the flow's per-micron
# figures (M8 and M9 from the extraction rules), which put it 0.15 points under signoff's check on run
# top_held_events (runs/top_eco_round7.rst).
TOP_IR_DIR := $(BUILD)/top_ir

top-ir: $(TOP_WORK)/final.done
	tile_watts=$$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"] / 1000)' \
	  $(BUILD)/signoff/ccx_tile/report.json) && \
	TOP_IR_ODB=$(TOP_RESULTS)/6_final.odb TOP_IR_SPEF=$(TOP_RESULTS)/6_final.spef \
	  TOP_IR_LIBS="$(call flow_setting,$(TOP_PLACED_FLOW),SLOW_LIB_FILES)" TOP_IR_TILE_POWER_W=$$tile_watts \
	  TOP_IR_SCALE=1.0 TOP_IR_LIMIT_PCT=$(shell sed -n 's/^ir_drop_pct *= *\([0-9.]*\).*/\1/p' signoff/ccx_top.limits.toml) \
	  TOP_IR_RESULTS=$(TOP_IR_DIR) FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_splash -threads $(NUM_CORES) scripts/top_ir.tcl

# Flat IR from the drop maps of the tile's and the top's sign-off runs
flat-ir:
	FLAT_IR_TILE_DIR=$(BUILD)/signoff/ccx_tile/ir FLAT_IR_TOP_DIR=$(BUILD)/signoff/ccx_top/ir \
	  $(PYTHON) scripts/flat_ir.py

# The top's IR feed points, from its grid; signoff/ccx_top.bumps.toml is committed, so this runs by hand
# after a change of the die or of the M9 straps.
.PHONY: bump-sources
bump-sources: $(TOP_WORK)/floorplan.done
	BUMP_ODB=$(TOP_RESULTS)/2_floorplan.odb BUMP_TOML=signoff/ccx_top.bumps.toml \
	  openroad -exit -no_splash scripts/bump_sources.tcl

floorplan-targets: $(TILE_WORK)/final.done $(TOP_WORK)/final.done
	FLOORPLAN_TILE_ODB=$(TILE_RESULTS)/6_final.odb FLOORPLAN_TOP_ODB=$(TOP_RESULTS)/6_final.odb \
	  openroad -exit -no_splash -threads $(NUM_CORES) scripts/floorplan_targets.tcl

scan-shift-sim: $(TILE_WORK)/final.done $(TOP_WORK)/final.done
	SCAN_WORK=$(BUILD)/scan_shift SCAN_TILE_NETLIST=$(TILE_RESULTS)/6_final.v \
	  SCAN_TILE_CHAINS=$(TILE_WORK)/reports/asap7/ccx_tile/base/scan_chains.txt \
	  SCAN_TOP_NETLIST=$(TOP_RESULTS)/6_final.v SCAN_TOP_CHAINS=$(TOP_WORK)/reports/asap7/ccx_top/base/scan_chains.txt \
	  $(PYTHON) scripts/scan_shift_sim.py

four-state-sim: $(TILE_WORK)/final.done $(TOP_WORK)/final.done
	FOUR_STATE_WORK=$(BUILD)/four_state/rtl scripts/four_state_sim.sh
	FOUR_STATE_WORK=$(BUILD)/four_state/netlist FOUR_STATE_NETLIST=$(TOP_RESULTS)/6_final.v \
	  FOUR_STATE_TILE_NETLIST=$(TILE_RESULTS)/6_final.v scripts/four_state_sim.sh

# Equivalence proofs of the mutants that the bench cannot kill, outside CI
.PHONY: mutant-proofs
mutant-proofs:
	$(PYTHON) scripts/mutant_proofs.py --build $(BUILD)/mutant_proofs

# Model check, outside CI
.PHONY: model
model:
	$(MAKE) -C model

# What CI runs: the sign-off runs on the sources go beside the tile's flow and the top's synthesis.
.PHONY: ci
ci:
	$(MAKE) --no-print-directory -j4 bench-ccx_tile bench-ccx_top check-floorplan early-ccx_tile early-ccx_top
