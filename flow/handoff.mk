# Hand-off of the complex: SDC by mode, its check against sign-off, and the views in one folder

HANDOFF_DESIGN := ccx_top
HANDOFF_WORK := $(TOP_WORK)/handoff
HANDOFF_DIR := $(BUILD)/handoff/$(HANDOFF_DESIGN)
# Port slacks through the timing models and the hand-off SDC may differ from sign-off's by this much (ps).
# The views are checked as view_derate.tcl leaves them, which on the tile read within 0.1 ps of sign-off
# (runs/handoff_derate.rst).
HANDOFF_TOLERANCE_PS := 5

# Libraries of a corner for the routed complex: $(1) the flow's corner, $(2) the view's
handoff_libs = $(call tile_libs,$(1)) $(TILE_DERATED)/ccx_tile_$(2).lib

$(HANDOFF_WORK)/sdc.key: $(TOP_WORK)/final.key FORCE
	$(call key,$(TOP_WORK)/final.key \
	  flow/scripts/handoff_sdc.tcl constraints/$(HANDOFF_DESIGN).func.sdc constraints/$(HANDOFF_DESIGN).shift.sdc \
	  /opt/signoff/sdc.tcl,)

# Each mode and corner is read in a session of its own, as sign-off reads them. The fast corner's session
# gives the -min figures, and the slow corner's writes the SDC with both. $(1) is the mode, $(2) and $(3)
# the corner, and $(4) what the session writes besides its figures.
define handoff_sdc
HANDOFF_DESIGN=$(HANDOFF_DESIGN) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_LIB_FILES="$(call handoff_libs,$(3),$(2))" \
  HANDOFF_ODB=$(TOP_RESULTS)/6_final.odb HANDOFF_SPEF=$(TOP_RESULTS)/6_final.spef \
  HANDOFF_SDC=constraints/$(HANDOFF_DESIGN).$(1).sdc HANDOFF_RESULTS=$(HANDOFF_WORK) FLOW_HOME=$(FLOW_HOME) $(4) \
  openroad -exit -no_splash -threads $(NUM_CORES) flow/scripts/handoff_sdc.tcl < /dev/null > $(HANDOFF_WORK)/sdc_$(1)_$(2).log
endef

handoff_output = HANDOFF_OUTPUT=$(HANDOFF_WORK)/$(HANDOFF_DESIGN)_$(1).sdc \
  HANDOFF_MAX_FIGURES=$(HANDOFF_WORK)/$(HANDOFF_DESIGN)_$(1)_slow.figures \
  HANDOFF_MIN_FIGURES=$(HANDOFF_WORK)/$(HANDOFF_DESIGN)_$(1)_fast.figures

$(HANDOFF_WORK)/sdc.done: $(HANDOFF_WORK)/sdc.key $(TOP_WORK)/final.done $(TILE_WORK)/derated.sum
	mkdir -p $(HANDOFF_WORK)
	$(call handoff_sdc,func,fast,FAST,)
	$(call handoff_sdc,func,slow,SLOW,$(call handoff_output,func))
	$(call handoff_sdc,shift,fast,FAST,)
	$(call handoff_sdc,shift,slow,SLOW,$(call handoff_output,shift))
	touch $@

# Views of the shift mode
# The views of ccx_top-views are written in the functional mode, where scan_en is held low and scan_in has
# no setup arc. The shift mode's are written by the same script from the shift constraints, with the
# clock gates' Liberty that the SDC sessions mended, since a gate held open by scan_en otherwise passes no
# rising edge.
mended_libs = $(foreach lib,$(call handoff_libs,$(1),$(2)),$(or $(wildcard $(HANDOFF_WORK)/$(notdir $(lib))),$(lib)))

define shift_view
VIEW_DESIGN=$(HANDOFF_DESIGN) VIEW_SDC=constraints/$(HANDOFF_DESIGN).shift.sdc VIEW_CORNER=shift_$(1) \
  VIEW_LIB_FILES="$(call mended_libs,$(2),$(1))" VIEW_ODB=$(TOP_RESULTS)/6_final.odb VIEW_SPEF=$(TOP_RESULTS)/6_final.spef \
  VIEW_RESULTS=$(HANDOFF_WORK)/shift FLOW_HOME=$(FLOW_HOME) \
  openroad -exit -no_splash -threads $(NUM_CORES) flow/scripts/views.tcl < /dev/null > $(HANDOFF_WORK)/views_shift_$(1).log
endef

$(HANDOFF_WORK)/shift_views.key: $(HANDOFF_WORK)/sdc.key FORCE
	$(call key,$(HANDOFF_WORK)/sdc.key flow/scripts/views.tcl,)

$(HANDOFF_WORK)/shift_views.done: $(HANDOFF_WORK)/shift_views.key $(HANDOFF_WORK)/sdc.done
	mkdir -p $(HANDOFF_WORK)/shift
	$(call shift_view,slow,SLOW)
	$(call shift_view,fast,FAST)
	touch $@

# Derated views
# write_timing_model leaves the derates out of every arc and counts each arc from an ideal edge at
# the pin, so each view is moved onto sign-off's figures of the routed complex in a session of its own.
# $(1) is the mode, $(2) and $(3) the corner, $(4) the view as written, and $(5) the path that each
# output's single arc follows: the latest in a setup corner's view, the earliest in the hold corner's.
define view_derate
DERATE_DESIGN=$(HANDOFF_DESIGN) DERATE_SDC=constraints/$(HANDOFF_DESIGN).$(1).sdc \
  DERATE_LIB_FILES="$(call mended_libs,$(3),$(2))" DERATE_ODB=$(TOP_RESULTS)/6_final.odb \
  DERATE_SPEF=$(TOP_RESULTS)/6_final.spef DERATE_VIEW=$(4) DERATE_OUTPUT_ARC=$(5) \
  DERATE_OUTPUT=$(HANDOFF_WORK)/derated/$(notdir $(4)) DERATE_REPORT=$(HANDOFF_WORK)/derated/offsets_$(1)_$(2).txt \
  DERATE_WORK=$(HANDOFF_WORK)/derate_$(1)_$(2) FLOW_HOME=$(FLOW_HOME) \
  openroad -exit -no_splash -threads $(NUM_CORES) flow/scripts/view_derate.tcl < /dev/null > $(HANDOFF_WORK)/derate_$(1)_$(2).log
endef

$(HANDOFF_WORK)/derate.key: $(HANDOFF_WORK)/shift_views.key $(TOP_WORK)/views.key FORCE
	$(call key,$(HANDOFF_WORK)/shift_views.key $(TOP_WORK)/views.key flow/scripts/view_derate.tcl,)

# Each view is a target of its own, so that make -j moves them side by side (about 15 minutes each on the
# routed complex at three threads).
HANDOFF_DERATE_PREREQUISITES := $(HANDOFF_WORK)/derate.key $(TOP_WORK)/views.done $(HANDOFF_WORK)/shift_views.done

$(HANDOFF_WORK)/derate_func_slow.done: $(HANDOFF_DERATE_PREREQUISITES)
	mkdir -p $(HANDOFF_WORK)/derated
	$(call view_derate,func,slow,SLOW,$(TOP_RESULTS)/$(HANDOFF_DESIGN)_slow.lib,late)
	touch $@

$(HANDOFF_WORK)/derate_func_fast.done: $(HANDOFF_DERATE_PREREQUISITES)
	mkdir -p $(HANDOFF_WORK)/derated
	$(call view_derate,func,fast,FAST,$(TOP_RESULTS)/$(HANDOFF_DESIGN)_fast.lib,early)
	touch $@

$(HANDOFF_WORK)/derate_func_typical.done: $(HANDOFF_DERATE_PREREQUISITES)
	mkdir -p $(HANDOFF_WORK)/derated
	$(call view_derate,func,typical,TYPICAL,$(TOP_RESULTS)/$(HANDOFF_DESIGN)_typical.lib,late)
	touch $@

$(HANDOFF_WORK)/derate_shift_slow.done: $(HANDOFF_DERATE_PREREQUISITES)
	mkdir -p $(HANDOFF_WORK)/derated
	$(call view_derate,shift,slow,SLOW,$(HANDOFF_WORK)/shift/$(HANDOFF_DESIGN)_shift_slow.lib,late)
	touch $@

$(HANDOFF_WORK)/derate_shift_fast.done: $(HANDOFF_DERATE_PREREQUISITES)
	mkdir -p $(HANDOFF_WORK)/derated
	$(call view_derate,shift,fast,FAST,$(HANDOFF_WORK)/shift/$(HANDOFF_DESIGN)_shift_fast.lib,early)
	touch $@

$(HANDOFF_WORK)/derate.done: $(foreach view,func_slow func_fast func_typical shift_slow shift_fast,$(HANDOFF_WORK)/derate_$(view).done)
	touch $@

# Check of the collected folder: setup at the slow corner and hold at the fast one, in each mode. $(1) is
# the mode, $(2) the check, $(3) and $(4) the corner, and $(5) the view.
define handoff_check
HANDOFF_DESIGN=$(HANDOFF_DESIGN) HANDOFF_MODE=$(1) HANDOFF_CHECK=$(2) HANDOFF_TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) \
  HANDOFF_LIB_FILES="$(call tile_libs,$(4))" HANDOFF_VIEW=$(HANDOFF_DIR)/$(5) HANDOFF_SDC=$(HANDOFF_DIR)/$(HANDOFF_DESIGN)_$(1).sdc \
  HANDOFF_FIGURES=$(HANDOFF_WORK)/$(HANDOFF_DESIGN)_$(1)_$(3).figures HANDOFF_WORK=$(HANDOFF_WORK)/check \
  HANDOFF_REPORT=$(HANDOFF_DIR)/check_$(1)_$(2).txt \
  sta -no_splash -exit -threads $(NUM_CORES) scripts/handoff_check.tcl < /dev/null
endef

define handoff_checks
failed=0; \
$(call handoff_check,func,setup,slow,SLOW,$(HANDOFF_DESIGN)_slow.lib) || failed=1; \
$(call handoff_check,func,hold,fast,FAST,$(HANDOFF_DESIGN)_fast.lib) || failed=1; \
$(call handoff_check,shift,setup,slow,SLOW,$(HANDOFF_DESIGN)_shift_slow.lib) || failed=1; \
$(call handoff_check,shift,hold,fast,FAST,$(HANDOFF_DESIGN)_shift_fast.lib) || failed=1; \
exit $$failed
endef

.PHONY: handoff-sdc handoff-derate handoff-check handoff
handoff-sdc: $(HANDOFF_WORK)/sdc.done
handoff-derate: $(HANDOFF_WORK)/derate.done

handoff-check:
	@$(handoff_checks)

# The hand-off folder, then its check. The tile's netlist and parasitics go with the complex's, since the
# complex's stop at the tile pins.
handoff: $(TOP_WORK)/final.done $(HANDOFF_WORK)/sdc.done $(HANDOFF_WORK)/derate.done
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF_DIR)/$(HANDOFF_DESIGN).gds
	cp $(TOP_RESULTS)/$(HANDOFF_DESIGN).lef $(HANDOFF_DIR)/
	cp $(foreach view,slow fast typical shift_slow shift_fast,$(HANDOFF_WORK)/derated/$(HANDOFF_DESIGN)_$(view).lib) $(HANDOFF_DIR)/
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF_DIR)/$(HANDOFF_DESIGN).v
	cp $(TOP_RESULTS)/6_final.spef $(HANDOFF_DIR)/$(HANDOFF_DESIGN).spef
	cp $(TILE_RESULTS)/6_final.v $(HANDOFF_DIR)/ccx_tile.v
	cp $(TILE_RESULTS)/6_final.spef $(HANDOFF_DIR)/ccx_tile.spef
	cp $(HANDOFF_WORK)/$(HANDOFF_DESIGN)_func.sdc $(HANDOFF_WORK)/$(HANDOFF_DESIGN)_shift.sdc $(HANDOFF_DIR)/
	@$(handoff_checks)
