# Churchill-CCX top: settings of the ECO's eighth round (flow/scripts/top_eco8.tcl) on the seventh round's
# routed database, with an extraction of its own: threshold swaps of slow data nets' drivers and the power
# grid's M8 and M9 rework (flow/scripts/top_grid_eco.tcl), with no route.
include flow/ccx_top/eco7.mk

export ECO_INPUT = 5_10_eco.odb
export ECO_REPORT_STEM = 5_11_eco

# Only nets near the 320 ps limit at SS change, since this round repairs nothing.
export ECO_SLEW_TARGET = 300
export ECO_GRID_TCL = flow/scripts/top_grid_eco.tcl

# Buffers at the tile outputs whose loads read over ECO_SLEW_TARGET (9 nets on the round's extraction, the
# worst 321 ps at the router port's buffers) need the changed nets routed again. With only those, their
# neighbours' and the nets across them routed again (ECO_REROUTE = changed, 1,196 nets), the detailed router
# stopped on DRT-1231 at the D pin of a request-crossbar FIFO register, as on the tile before
# (runs/top_eco_round7.rst); every net again takes an hour and more on 14 threads. So this round leaves them.
export ECO_TILE_BUFFERS = 0
