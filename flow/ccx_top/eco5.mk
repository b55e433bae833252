# Churchill-CCX top: settings of the ECO's fifth round, the fourth round's script (flow/scripts/top_eco4.tcl)
# again on its routed result with an extraction of its own
#
# After the fourth round (run top_eco_port_chains) setup passed at every corner, and 4 pins read over the
# 320 ps slew limit at SS: the weak drivers (BUFx2) of three memory-port outputs and the input axi_rdata[10],
# whose chains the round had not rebuilt, since on the third round's extraction they read under the 280 ps
# that chose a chain. The whole reroute moved their wires (runs/top_eco_port_chains.rst). This round takes
# every chain over 250 ps on the fourth round's extraction, so that chains near the limit are rebuilt too.
include flow/ccx_top/eco4.mk

export ECO_INPUT = 5_7_eco.odb
export ECO_REPORT_STEM = 5_8_eco
export ECO_SLEW_TARGET = 250
