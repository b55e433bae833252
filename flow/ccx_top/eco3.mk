# Churchill-CCX top: settings of the ECO's third round (flow/scripts/top_eco2.tcl again), on the second
# round's routed database with an extraction of its own
#
# The second round's own figures left out the wires of its 230 repeaters and 45 clock buffers, and routed it
# read setup -11.6 ps and hold -7.8 ps at SS where its estimate gave +5.1 ps and +6.7 ps (run top_eco_slew,
# runs/top_eco_slew.rst); 11 repeater inputs stayed over the slew limit. This round reads every one of
# those wires from the extraction, so only its own few changes are estimated, and it repairs to 10 ps.
include flow/ccx_top/eco2.mk

export ECO_INPUT = 5_5_eco.odb
export ECO_REPORT_STEM = 5_6_eco
export ECO_SETUP_MARGIN = 10
export ECO_HOLD_MARGIN = 10
