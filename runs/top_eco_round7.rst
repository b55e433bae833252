Seventh and eighth ECO rounds of the top
========================================

Run ``top_eco_round7``: the top of run ``top_held_events`` (this RTL, routed after six ECO rounds) taken on by
two more rounds on its routed database, ``make ccx_top-views NUM_CORES=14`` from ``ccx_top-eco7`` on, then
sign-off and the project's own checks. The tile is that of ``tile_held_events``, unchanged.

What ``top_held_events`` read, and why
--------------------------------------

Flat setup. Flat timing read -47.0 ps at SS on 60 endpoints of the request crossbar's input FIFOs, where the
top's sign-off read +3.0 ps. Traced on the worst endpoint,
``u_request_xbar.g_input[4].u_buffer.u_fifo.count[2]``, from ``u_tile4``'s register ``rq_out_data[34]``:

=====================================================  ===============  ==================================
                                                       flat (netlists)  top through the tile's view
=====================================================  ===============  ==================================
tile pin ``rq_out_data[34]``, or the tile's driver     710.4 ps         728.5 ps (the view's arc, derated)
at the top's first cell, ``hold31151/A``               768.1 ps         735.4 ps
slew there                                             178.1 ps         53.1 ps
``hold31151/Y``                                        840.5 ps         787.7 ps
slack at the endpoint                                  -47.0 ps         +6.9 ps
=====================================================  ===============  ==================================

The tile drives that output from ``place3149`` (BUFx6f) through 2.50 kOhm and 12.9 fF of its own wire
(``6_final.spef``, net ``rq_out_data[34]``). ``write_timing_model`` gives the output the table of its driving cell
and counts the wire as the pin's capacitance, so the wire's resistance is lost: at the top's 29.8 fF the view
gives the driver's own edge, while through the wire the top's first cell sees a slow edge 40 ps later. The
missing 5% derate of the tile's part adds a little. The same holds for every output whose driver stands far
from its pin (``rq_out_data``, ``evt_out_data``, ``lf_miss_line``, ``scan_out``).

Mend: ``flow/scripts/view_derate.tcl`` now times every point of each output's delay and transition tables on
the tile itself, the port loaded so that with the pin's own capacitance it makes up the point's load, and the
point takes the clock-to-output and the slew at the port (with the derates held back, since the level above
derates a delay arc itself). Points below the pin's own capacitance continue the table's first slope. The
top's seventh round, its sign-off (``signoff/ccx_top.toml``), its views and the hand-off read these views
(``make ccx_tile-derate``, ``build/ccx_tile/derated``). Read through them, the same routed top gave -41.9 ps on
49 endpoints, against flat timing's -47.0 ps on 60. ``rq_out_data[34]`` moved from 340.4 to 357.5 ps and its
edge from 49.9 to 126.5 ps at 23.04 fF (SS).

Two faults of the first try: the tables were flat below the pin's capacitance, and the resizer's
``repair_timing`` then stopped on a segmentation fault at the top (a trial to the repair, ``ECO_TRIAL``; with the
views as written the same trial ran through); and a port load set after the parasitics had been read left the
port's wire out until they were read again, which gave tables that fell with the load.

Clock slew. ``u_linefill.beat_words[119]`` and ``[127]`` read 84.8 ps at TT against 60 (92.3 ps at SS on the
round's extraction). The third round's leaf step had put five registers of ``eco_leaf_buffer_0_net``, taken
in order of x and spread across the queue, on one buffer, ``eco_leaf_buffer_47``; once the fourth and fifth
rounds had routed every net again, its two far registers were behind 24 ps of wire.

Data slew. The 4 pins at 0.3308 ns at SS are the three repeaters on ``eco_repeater_287_net`` and its driver's
output, ``hold33964``, an HB4xp67 hold buffer, which has no larger size. The seventh round's sizing step keeps
a cell's threshold voltage and left it (``eco_repeater_287_net: 331 ps at SS, no driver to size``).

Flat clock. The earliest clock pins of the complex were 12 registers of the top beside tiles 3 and 7 (the
reset outputs to those tiles and the crossbars' valid and credit registers there), at 526.1 to 537.0 ps,
where the next pin is at 550.5 ps; the latest, ``u_linefill.fill_word[221]`` at 676.9 ps, sat behind 10.9 ps
of wire from its leaf buffer (46.0 ps of slew at SS).

Top IR. signoff's IR check read 2.0586% on VDD and our own analysis (``scripts/top_ir.tcl``) 1.905% on the same
layout. With the per-square resistances that signoff gives the layers written into the technology and the
flow's per-micron figures left out, our analysis read 2.12% on VDD (its top cells draw 111 mW against
signoff's 9 mW); with both, unchanged 1.905%. psm in our analysis took the layers' resistance from the flow's
``set_layer_rc`` figures, which for M8 and M9 are the extraction rules' (0.336 and 0.356 Ohm a square), where
signoff's check uses 0.401. The flat IR check now reads signoff's own map of the top, and ``make top-ir`` is
no part of ``make signoff``.

Seventh round
-------------

``flow/scripts/top_eco7.tcl`` (``flow/ccx_top/eco7.mk``), on the sixth round's database with an extraction of its
own, timed through the derated views:

1. Clock pins over 44 ps at SS onto new leaf buffers, in groups at most 10 um across, fed from the net above
   the leaf: 9 leaves, 11 new buffers (``beat_words[119]`` and ``[127]`` on one of their own).
2. Data nets over 250 ps at SS: 220 drivers sized up within their family and threshold voltage.
3. One ``BUFx12f_ASAP7_75t_L`` on the clock pin of each of the 12 earliest registers, and a second on the four
   at 526 ps: their setup slack was 116.9 ps or more and their hold slack at FF 184.9 ps or more at D, and the
   scan chains among them move alike.
4. Repair at a setup margin of 15 ps: before it -41.87 ps on 49 endpoints (SS), after it +15.24 ps at SS and
   +10.12 ps of hold at FF on the round's own estimates (49 cells to a lower threshold, 10 hold buffers).

The round took 1 h 25 min on 14 threads, 1 h 7 min of it in the detailed router, which routed every net again
and left 0 violations.

Eighth round
------------

``flow/scripts/top_eco8.tcl`` (``flow/ccx_top/eco8.mk``), on the seventh round's database with an extraction of
its own. Through the derated views the tile's event outputs reach the router port's buffers with slower edges
than the views as written gave: 9 nets driven by tiles 2, 6 and 7 read 300 to 321 ps at SS at those buffers.
A buffer at each tile pin was tried first, with only the changed nets, those across the changed cells and
their neighbours routed again (1,196 nets): the detailed router stopped on DRT-1231 at the D pin of a register
of the request crossbar's input 0, as the tile's ECO once did (``tile_eco.rst``). Routing every net again takes
over an hour, so the round as kept leaves those nets (``ECO_TILE_BUFFERS = 0``) and changes nothing that needs a
route:

1. ``hold33964`` (HB4xp67, which has no larger size) to its LVT twin: ``eco_repeater_287_net`` from 331 to
   271 ps at SS. The worst slacks after it were +9.58 ps (setup) and +5.50 ps (hold) over the corners.
2. The grid's M8 and M9 reworked by ``flow/scripts/top_grid_eco.tcl``: for each bump band that covers a tile's
   middle (tiles 1, 3, 5 and 7 under VSS bands, 2 and 6 under a VDD band), the other rail gets three M9 straps
   in each gap beside the band and, over the tile rows, the covering rail's M8 track from past the tile's
   middle to its own next band. M8 shapes went from 54 to 288 (VDD) and 249 (VSS), M9 straps from 78 to 90 and
   84. Measured first on ``top_held_events``' finished database with ``signoff run --only ir`` on a copy of the
   configuration that read that database (the trial databases in a work folder outside the build):

   ==============================================================  ==================  ==================
   grid                                                            VDD                 VSS
   ==============================================================  ==================  ==================
   as routed                                                       2.0586% (u_tile7)   2.0232% (u_tile2)
   18 M9 straps in the gaps                                        1.9459% (u_tile7)   1.9100% (u_tile2)
   and the covering band's eight outer straps to the other rail    1.7722% (u_tile7)   1.7341% (u_tile2)
   as the second, outer straps on the middle's side only           1.8408% (u_tile7)   1.7789% (u_tile2)
   the second and the M8 tracks                                    1.4417% (u_tile4)   1.5138% (u_tile0)
   gap straps and M8 tracks (kept)                                 1.4416% (u_tile4)   1.5138% (u_tile0)
   ==============================================================  ==================  ==================

   The M8 tracks do most of it; M9 carries current north and south only. Tiles 0 and 4, whose middles lie in a
   gap between bands, are then the worst and are left as they were. psm found every shape of both rails
   connected. The new straps and pieces copy the grid's own widths, spacings and via arrays; at each 1 um cut in
   an M8 track the V8 array at the piece's end has the same enclosure as at the grid's own strap ends.

The round, with its extraction, took about 10 minutes, and the finishing stage and views about 15 more.

Results
-------

Sign-off: ``signoff run signoff/ccx_top.toml -j 7 --record --only`` every check but coverage, mutants, drc and
rebuilt (``runs/ccx_top_signoff.txt``), and ``--only drc`` in a run of its own (``-j 9``, 44 min). The project's own
checks: ``make flat-timing flat-clock NUM_CORES=3`` and ``make flat-ir floorplan-targets scan-shift-sim
four-state-sim NUM_CORES=2``. The hand-off: ``make -j3 handoff NUM_CORES=2``.

=====================================  ============================  ==========================================
check                                  ``top_held_events``           ``top_eco_round7``
=====================================  ============================  ==========================================
signoff slack, setup at SS             +3.0 ps (views as written)    +9.6 ps (derated views)
signoff slack, hold at FF              +9.2 ps                       +5.5 ps
signoff clocks, clock slew at TT       fail, 84.8 ps on 2 pins       pass, 42.1 ps
signoff electrical, slew at SS         4 pins, 0.3308 ns             2 pins, 0.3207 ns
signoff ir                             2.0586% VDD, 2.0232% VSS      1.4416% VDD, 1.5138% VSS (pass)
signoff power                          391.0 mW (pass)               391.1 mW (pass)
signoff drc                            not run                       pass (396 of 1,980 windows)
checks passing (--only run)            22                            25
flat setup at SS, functional mode      -47.0 ps on 60 endpoints      +5.4 ps
flat hold at FF, both modes            +4.3 ps                       +4.3 ps
flat clock insertion                   526.1 to 676.9 ps             557.8 to 693.6 ps
flat clock skew                        150.8 ps                      135.8 ps
flat IR at 1.25 times the power        2.742% / 2.730% (own map)     2.163% / 2.243% (signoff's map)
=====================================  ============================  ==========================================

Floorplan targets, the scan flush on every chain and the four-state reset run pass. The two slew pins are the
router port's buffers on tile 2's ``evt_out_data[15]`` and ``[12]``, the nets that the eighth round leaves.

The flat clock's insertion grew although the 12 earliest registers were delayed and the slow leaves split: the
seventh round's route of every net laid the trunk's wires anew. In sign-off at SS the loads of
``clock_trunk_4``, ``_6`` and ``_8`` grew from 14.1, 27.9 and 24.1 fF to 17.9, 33.3 and 30.3 fF, and
``u_tile4/core_clk`` moved from 378.0 to 390.2 ps; flat, each tile's registers came 6 to 16 ps later, and the latest
pin, ``u_return_xbar.g_output[1].word[27]``, from 674.0 to 693.6 ps. The earliest pins are now those of the return
crossbar's output 7 at 557.8 ps.

Hand-off. ``make handoff`` collected the complex's GDS, LEF, five moved Liberty models, netlists, SPEF and both
modes' SDC. The check passes every bus within 0.2 ps of sign-off in both modes at SS and FF except ``core_rst_n``'s
setup bound (``set_max_delay 1176.5 -ignore_clock_latency``), which the slow models read 8.1 ps optimistic (1002.4
against 994.3 ps of slack), so the check fails in both modes' setup; the cause has not been traced. On the way
two faults of ``view_derate.tcl`` showed on the complex and were mended: a check arc from a pin with a budget in
two clocks (the resets) found no path for its second clock, since each endpoint gave only its worst path; and the
scan outputs have no path in the functional mode, so their arcs there are kept as written and named. Each top
model took about 15 minutes.
