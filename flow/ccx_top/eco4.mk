# Churchill-CCX top: settings of the ECO's fourth round (flow/scripts/top_eco4.tcl), on the third round's
# routed database with an extraction of its own
#
# After the third round (run top_eco_round3) every setup miss was the input port axi_wready, behind two
# repeaters that the second and third rounds had put side by side 169 um from the port, and the 9 slew
# misses were repeater inputs on the chains of memory-port nets whose repeaters had slid to where rows are.
# This round rebuilds those port chains (runs/top_eco_port_chains.rst).
include flow/ccx_top/eco3.mk

export ECO_INPUT = 5_6_eco.odb
export ECO_REPORT_STEM = 5_7_eco
# A port's chain is rebuilt where a pin on it is over ECO_SLEW_TARGET at SS (eco2.mk), where the port's
# setup slack is under ECO_SETUP_MARGIN, where its wire runs more than ECO_DETOUR um longer than the
# straight path from port to logic, or where a tie cell drives it through buffers.
export ECO_DETOUR = 100
# The new nets have no extraction; for the round's own figures each gets this many fF a micron of its
# driver-to-loads path. M7 over the tiles extracts at about 0.33 fF a micron (runs/top_eco_slew.rst).
export ECO_WIRE_CAP = 0.33
