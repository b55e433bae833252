# Churchill-CCX top: settings of the ECO's second round (flow/scripts/top_eco2.tcl), on the first round's
# routed database with an extraction of its own
include flow/ccx_top/eco.mk

export ECO_INPUT = 5_4_eco.odb
export ECO_REPORT_STEM = 5_5_eco

# Registers whose clock pin sees more than this many ps at SS leave their leaf for a buffer of their own,
# at most ECO_LEAF_GROUP a buffer. Sign-off's limit is 60 ps at TT; the tile's routed clock pins read
# about 4 ps more at SS than at TT (run tile_slvt_route), hence 52.
export ECO_LEAF_SLEW = 52
export ECO_LEAF_GROUP = 6
# Data pins over this many ps at SS have their driver sized up or get repeaters. Sign-off's limit is
# 320 ps; the margin covers the new wires, which this round's own figures leave out.
export ECO_SLEW_TARGET = 280
# Repeaters: the platform's BUFx12f at RVT, at most 100 um apart. On M4 and M5 (about 20 ohm and 0.18 fF
# a micron in the platform's layer table) 100 um add about 2 kohm and 18 fF, so a BUFx12f's output sees
# well under 100 ps.
export ECO_REPEATER = BUFx12f_ASAP7_75t_R
export ECO_REPEATER_SPACING = 100
