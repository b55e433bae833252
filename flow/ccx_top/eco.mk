# Churchill-CCX top: settings of the ECO on the routed database (flow/scripts/top_eco.tcl)
include flow/ccx_top/route.mk

# The routed database that the stage reads, and the stem of its extraction, report and database in the
# flow's folders
export ECO_INPUT = 5_3_fillcell.odb
export ECO_REPORT_STEM = 5_4_eco
# Every signal net is routed again from the guides, with the placement kept, as on the tile: routing only the
# 9,715 nets around 97 changed cells stopped in the detailed router with DRT-1231 on an untouched flop's scan
# enable pin.
export ECO_REROUTE = all
# Setup is repaired to 5 ps over zero on the extracted wires, hold to the 5 ps of the top's own flow
# (route.mk): the tiles keep their own margin for flat timing.
export ECO_SETUP_MARGIN = 5
# Setup is repaired by threshold-voltage swaps alone, which keep every cell's footprint and pins. With the
# full sequence, and with only sizing and buffering after the swaps, the repair's first iteration on the
# routed top stopped the stage with RSZ-0074 (a net whose global route reached one of its four pins) in
# four runs. On the extraction of run top_m5_cut the swaps alone took the worst setup slack from -42.6 ps to
# +5.1 ps (71 cells).
export ECO_SETUP_ARGS = -sequence vt_swap
export ECO_HOLD_MARGIN = 5
