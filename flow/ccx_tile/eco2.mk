# Churchill-CCX tile: settings of the ECO's second round on the routed database (flow/scripts/tile_eco.tcl)
#
# The first round's estimate leaves out the wires of the clock nets that it changes: the nets of its new
# buffers and the new branches of the nets above them. Routed, the clock under those nets came later than
# estimated, and run tile_eco_leaf read 8 outputs up to 10.5 ps short and hold at FF -5.5 ps on 8 scan
# inputs, where the first round's estimate gave +13.6 ps and +14.7 ps. The second round reads the routed
# database of the first with its own extraction, so that every clock net has its wires, changes no clock
# net, and repairs setup and hold.
include flow/ccx_tile/eco.mk

export ECO_INPUT = 5_4_eco.odb
export ECO_REPORT_STEM = 5_5_eco
# No output moves up the tree and no clock leaf is split
export ECO_SKEW_SLACK = -1000000
export ECO_SKEW_GATES = 0
export ECO_LEAF_SLEW = 1000000
# Hold is repaired to 10 ps: this round's estimate before its repair equalled sign-off's figures of the routed
# first round (-10.30 ps setup, -5.52 ps hold, run tile_eco_round2), so only the cells that it adds are timed on
# estimates, and the plan keeps 6 ps for flat timing.
export ECO_HOLD_MARGIN = 10
# The setup repair's buffer removal crashed here (signal 11 in Resizer::stitchTrees, called from
# UnbufferMove on rq_out_data[78]'s path), so the second round removes no buffer.
export ECO_SETUP_ARGS = -skip_buffer_removal
# The whole tile is routed again from the guides, as in the first round. Routing only the 11,391 nets around the
# 327 cells that the repair had changed stalled at 123 and 122 violations in the detailed router's sixth and
# seventh passes (run tile_eco_round2), where the first round's whole route converged in seven.
export ECO_REROUTE = all
