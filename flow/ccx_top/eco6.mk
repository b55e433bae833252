# Churchill-CCX top: settings of the ECO's sixth round (flow/scripts/top_trunk_plain.tcl), which draws the
# core_clk trunk's wires at the layers' own width on the fifth round's routed database
#
# The drc check of run top_eco_round5's GDS broke rule/M6.W.3 and rule/M7.W.3 where the trunk's wires of
# double width jog (runs/top_clock_eco.rst). The round changes no cell and no route, so it needs no
# extraction and repairs nothing.
include flow/ccx_top/eco5.mk

export ECO_INPUT = 5_8_eco.odb
export ECO_REPORT_STEM = 5_9_eco
