Top routed without violations (``top_m5_cut``, ``top_m5_cut_noeco``)
======================================================================

The tile was rebuilt from an empty build folder with the flow of commit 30f9d01 on 14 threads
(``make ccx_tile-views NUM_CORES=14``, 1 h 33 min to its views). Its whole sign-off run read exactly the figures
of ``tile_eco_hold10`` (SIGNOFF PASS, setup +5.234 ps, hold +8.173 ps, 47.71 mW), so the top below sits on the
signed-off tile. The top then ran with commit 506d0f6's flow on 12 threads (``make ccx_top-route NUM_CORES=12``).

The spine's M5 strap ends
-------------------------

In run ``top_m5_half_route`` the detailed router stalled at 420 violations, nearly all on M5 against VSS along
y = 208 um. The top's floorplan database shows why. The upper tiles start at y = 208.17 um and the core grid
stops its M5 straps 0.517 um short of them, except that pdngen runs each VSS strap up to the top edge of the
spine's last M6 VSS strap (y = 207.729 to 208.017 um)::

    M5 VDD 105.192 122.287 105.312 207.653
    M5 VSS 105.0   122.557 105.12  208.017
    M6 VSS 2.4     207.729 591.758 208.017

That leaves 0.153 um between a strap end and the tiles' M5 pins. A pin on a track beside a strap can only be
reached past the strap end, within M5's 72 nm spacing to a wide wire and its end-of-line rule. The VDD straps,
0.517 um away, gave no trouble. ``top_post_pdn.tcl`` now cuts the 196 VSS straps under the upper tiles back to
y = 207.653 um and drops their 196 V5 vias to that M6 strap, which keeps its vias to M7. The spine's last rail
(y = 207.63 um) still meets both straps.

The route
---------

The clock tree and the global route repeated ``top_m5_half_route`` exactly (tree repair -0.053 ps on one
endpoint, hold +5.00 ps with 348 buffers, no overflow, 1,430,536 um, +0.442 ps after the repair at global
route). The detailed router now converged:

========  ==================  ==================
pass      top_m5_half_route   top_m5_cut
========  ==================  ==================
1         31,494              37,945
2         9,200               9,536
3         7,216               7,521
4         667                 369
5         345 to 771          19
6 to 8                        14, 14, 0
end       420 after 64        0 after 8
========  ==================  ==================

It took 1 h 0 min at up to 28.1 GB, for 1,313,379 um of wire and 926,161 vias.

The ECO stage
-------------

The ECO reads the routed database and its extraction. On this route it stopped four times before it ran
through its repair:

* RSZ-0074 (``Failed to build tree from global routes for pin '_48845_/Y' and net '_23577_'``) at the setup
  repair's first iteration, as in ``top_m5_half_route``, with the full move sequence, with placement estimates
  for the changed wires, and with buffer removal left out. A fresh session on ``5_1_grt.odb`` and on
  ``5_3_fillcell.odb`` builds every net's parasitics from the global routes without an error, so the fault lies
  in the incremental session on the routed database, which we did not trace further. Threshold-voltage swaps
  keep every footprint and pin and need no new route, and alone they take the worst setup slack on the
  extraction from -42.6 ps to +5.1 ps (71 cells). The top's ECO now repairs setup with swaps only.
* GRT-0116 (congestion) in the incremental global route, which on a database read from disk routes every net
  again. It now gets the route stage's layer range, derates and M8 blockage (``top_pre_grt.tcl``), and the
  blockage goes again before the database is written.
* DRT-1231 (``u_return_xbar.g_input[4]...entry[44]/SE does not have access point``) when only the 9,715 nets
  around the 97 changed cells were routed again. The top now routes every net again from the guides, as the
  tile does.

The last version repaired setup to +5.1 ps and hold to +5.1 ps (from +1.45 ps at FF) on the extraction and
began its whole reroute (38,248 violations after the first pass). In its second pass the kernel stopped it for
want of memory (29.2 GB resident), while the sign-off run below and the project's scripts ran beside it. So
there is no database from the ECO yet, and the stage has not been seen to finish.

Sign-off without the ECO (``top_m5_cut_noeco``)
-----------------------------------------------

To judge the route we ran the finishing stage and the GDS merge by hand on the routed database
(``5_3_fillcell.odb`` as ``5_route.odb``, ORFS ``do-finish do-gds``, 3 threads) in a build folder of its own,
and ran signoff on it with every check but coverage, mutants, drc and rebuilt (47 min;
``runs/ccx_top_signoff.txt``). Against the last routed top, ``top_step_103``:

=====================  ======================  =====================
check                  top_step_103            top_m5_cut_noeco
=====================  ======================  =====================
routing                9,945 violations        pass
lvs                    652 shorts              pass
setup at SS            -88.3 ps, 249 endpoints -42.6 ps, 128 endpoints
hold                   -50.6 ps                +1.4 ps, passes
clock slew (TT)        118.2 ps, 152 pins      105.05 ps, 159 pins
data slew (SS)         460 pins, 1.515 ns      334 pins, 0.988 ns
levels                 fails                   passes
=====================  ======================  =====================

Placement, grid, macros, equiv, rtl, gatesim, structure, crossings, corners, parasitics, sdc, constrained and
exceptions pass as well. Power and ir stop on the locked SRAM powers as before. The worst setup path runs
from tile 0's request output to the request crossbar's input buffer of tile 3. The slew misses sit behind
long wires into the router port's input buffers (``wire28305/A`` sees 0.953 ns), whose repair ran on the global
route's parasitics only. The drc check did not run: at about 7 hours for the top it was beyond this session.

The project's scripts on the same database (``make flat-timing flat-clock floorplan-targets scan-shift-sim
four-state-sim top-ir flat-ir``, with the top's final stage marked done by hand):

==================  ===========================================================  ======
script              result                                                       verdict
==================  ===========================================================  ======
flat timing         setup -52.2 ps at SS (func, 159 endpoints); hold +4.9 ps     fail
                    at SS, +1.4 ps at FF (func), -0.1 ps at FF (shift, one
                    endpoint)
flat clock          core_clk 535.0 to 669.6 ps, mean 590.8 ps, skew 134.6 ps     fail
                    (caps 595 and 100 ps); mem_clk 252.2 to 366.8 ps
top IR              VDD 1.903%, VSS 1.895% at the workload's power (2.0%)        pass
flat IR             VDD 2.739%, VSS 2.719% at 1.25 times the power (3.0%)        pass
floorplan targets   tile 56.0%, channels 9.72 um, outline 1.80 to 1, SLVT 2.2%   pass
                    in the tile, 0.0% in the top, 1.7% overall
scan flush          36 top chains and the tiles' chains                          pass
four-state reset    RTL and final netlist                                        pass
==================  ===========================================================  ======

The flat clock's latest sinks are the top's crossbar output words (669.6 ps at
``u_request_xbar.g_output[6].word[43]``), and the tiles span 561.9 to 640.9 ps.

Not done here: the ECO's whole reroute to its end and the finishing stage that reads it, a sign-off run on that
database with ``--record``, the drc check of the top, and a slew repair on the extracted wires.
