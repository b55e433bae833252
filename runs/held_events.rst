Halts while the router takes no events
======================================

A thread that was restarted while its last HALT still waited in its tile could halt again and lose the
second HALT. The cluster's event store captures a fault only while the thread has room for it
(``!halted[t] && (!pending[t] || send_thread[t])``), but the thread halts in any case, and a start waited only
for the thread's pipeline stages, instruction fill, writeback buffer and outstanding count. With
``rtr_out_ready`` held low, the tile's two-entry output queue and the top's two-entry event buffer fill, the
next halt of each thread waits in the tile, and a start after that lets the thread run and halt once more
with nowhere to put the event. A stop followed by a start takes the same path.

Fix
---

The store's pending bit of each thread (``event_pending``) now joins the cluster's ``thread_busy``, so a start
waits until the thread's last event has been sent from the tile, as it already waits for the thread's
returns. A running thread then never has a pending event, and the fault that halts it always finds room.
The rule stands in "Churchill-CCX specification", section Threads, and in "Churchill-CCX interface", the
thread run state row and section A thread start with requests in flight.

Bench
-----

The config case now opens with three waves of starts on clusters 2 and 5 (``held_event_waves`` in the case
generator), while the bench holds ``rtr_out_ready`` low up to cycle 5,000 of that case. The first wave fills
the router's output queue and both tiles' event buffers, the second leaves one event waiting in the tile for
every thread, and the third starts every thread again while that event waits. The config case then goes on
as before once all 22 HALTs of the waves have come. The bench also fails a run whose hold ends less than
1,000 cycles after its last timed packet, so the hold cannot quietly stop testing anything.

The bench was run by ``signoff run signoff/ccx_top.toml --only bench`` (signoff 1.6d, 2 jobs), once on this
RTL and once on the RTL of commit 1ed7ff6 with the new bench and case files copied in:

============================  ================================================================================
RTL                           ``+test=config``
============================  ================================================================================
commit 1ed7ff6 (no fix)       ``BENCH FAIL``: watchdog at cycle 13,020, waiting for 22 events of which 14 have
                              come; the 8 HALTs of the third wave never arrive
this commit                   ``BENCH PASS``, ``HALT packets: 114 arrived, 114 expected``
============================  ================================================================================

Every other run of the bench passes on this RTL (16 of 16 items). ``--only lock,design,bench,coverage,mutants``
passes at both levels. The mutants check names the same five survivors as before (``signoff/pending``), and
the bench issue rate of the workload run stays at 7,554 per 1,000 cycles.

Rebuild with the fix
--------------------

The change reaches the tile's netlist, so both levels were built again from an empty build folder
(``make ccx_tile-views NUM_CORES=8``, then ``make ccx_top-views NUM_CORES=11``). The tile, run
``tile_held_events``, took 2 h 35 min to its GDS, with 0 violations after each of its two ECO rounds, and
passes its whole sign-off run (``signoff run signoff/ccx_tile.toml -j 3 --record``, 28 checks,
``runs/ccx_tile_signoff.txt``):

=====================================  ======================  ======================
figure                                 ``tile_eco_hold10``     ``tile_held_events``
=====================================  ======================  ======================
synthesized cells                      20,814                  21,023
placed cells after the ECO rounds      25,890                  25,502
utilization                            56.0%                   55.8%
setup at SS                            +5.2 ps                 +3.3 ps
hold at FF                             +8.2 ps                 +6.1 ps
mean clock arrival at SS               205.8 ps                209.3 ps
clock skew, clock slew                 52.2 ps, 42.7 ps        44.1 ps, 43.5 ps
power, IR drop                         47.7 mW, 0.289%         47.7 mW, 0.289%
=====================================  ======================  ======================

The worst setup path is now the request output ``rq_out_data[75]`` against its 630 ps budget. The tile's
slow timing view gives a mean latency of 181.3 ps, to which the top's tree balances its registers.

The top, run ``top_held_events``, was placed and clocked (``FLW-0954``: registers 524.1 ps, tile pins 317.9 ps,
tile latency 181.3 ps) and routed globally with no overflow; the flow's repair after the global route read
-41.6 ps on its estimates (``u_request_xbar``). The detailed route left 0 violations after 1 h 10 min on 11
threads. The first ECO round's extraction of it read, before its repair::

    [INFO FLW-0990] before, fast: setup 571.60 ps at u_axi_master.w_next_data[112]$_DFF_P_/D; hold -34.56 ps at u_linefill.fill_word[16]$_DFF_P_/D
    [INFO RSZ-0094] Found 228 endpoints with setup violations.
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -94.646 |    -4595.8 |    -3674.0 |    228 | u_linefill.lookup_line\[4\]$_SDFFE_PN0P_/D

On its own estimate the first round's repair resized 76 cells for setup (+5.2 ps) and added 22 hold buffers
(+5.1 ps at FF). Its reroute was stopped once with the session and then run again from the route stage
(``make ccx_top-views NUM_CORES=14``, the thread count raised from 11 for this and every later stage). It
changed 122 cells, routed all 58,423 signal nets again and left 0 violations (the detailed router took 56 min
35 s, the whole round 1 h 18 min).

The second round's extraction of that result reads setup misses on 6 endpoints at -37.4 ps (``core_clk``),
where the first round's estimate had given +5.2 ps, and a worst hold slack of +3.8 ps at FF. The round then
moved 229 registers of 21 clock leaves onto 47 new leaf buffers (8 buffers removed), sized up 381 data drivers,
put 233 repeaters on 137 nets, swapped 42 cells' threshold voltage (+5.3 ps on its own estimate) and added 6
hold buffers, 709 cells in all. The detailed route of all 57,540 nets left 0 violations after 1 h 02 min, but
the stage stopped in its last placement check, before it wrote its database::

    [WARNING DPL-0005] Overlap check failed (1).
     u_return_xbar.g_output\[5\].word\[29\]$_DFF_P_ (SDFHx2_ASAP7_75t_R) overlaps _66344__19 (TIELOx1_ASAP7_75t_R)
    [ERROR DPL-0033] detailed placement checks failed.

The same round, run again up to its legalization with a copy of the script that skips the detailed route and
runs the check, gave the same overlap, so the cause lies in the legalization and not in the router. The flop
is one that the round changed (sized up, since ``eco_repair`` allows the SDFH sizes), and the tie cell is
one that it did not change, so the tie cell was locked while the flop was legalized, and the overlap box is
0.054 by 0.27 um at (244.350, 125.010) um, one site of the tie cell's row. The first round, with 122 changed
cells and no sizing up of flops, passed the same check.

The flop is one of the top's port and crossbar registers that ``top_registers.tcl`` places as FIRM, and the
legalizer leaves FIRM cells where they are. The round's slew step swapped it from SDFHx1 (1.350 um) to SDFHx2
(1.404 um) in place, so it grew by one site over the tie cell that abuts it:

=======================  ==============================  ==============================
                         first round's result            second round, legalized
=======================  ==============================  ==============================
flop (FIRM)              SDFHx1, x 243.000 to 244.350    SDFHx2, x 243.000 to 244.404
tie cell ``_66344__19``  TIELOx1, x 244.350 to 244.512   unchanged
=======================  ==============================  ==============================

The slew step of ``flow/scripts/top_eco2.tcl`` now makes a FIRM cell that it sizes up PLACED, so that it is
legalized with the other changed cells. A copy of the mended script that stops after its legalization and runs
the fill and the placement check (9 min) passed the check, with 6 of the 381 sized drivers firm registers::

    [INFO FLW-0990] data: 381 drivers sized up (6 of them firm registers, now placed), 137 nets left for repeaters
    [INFO FLW-0990] 709 cells new, resized or moved

The fourth and fifth rounds resize cells only through the repair's threshold-voltage swaps, which keep each
footprint, so the hazard is not theirs.

The mended second round then ran with its route (``make ccx_top-views NUM_CORES=14``, from the second round
on, since only its key had changed). Its analysis was the same as in the stopped run (709 cells changed, 6 firm
registers made PLACED), its detailed route of all 57,540 nets left 0 violations, and it passed its placement
check and wrote ``5_5_eco.odb`` after 1 h 13 min.

The third round (``top_eco2.tcl`` again, margins of 10 ps) read on its extraction of that result 175 nets over
the 280 ps slew target at SS, where the second round had read 461, and 6 clock pins over the leaf target. It
moved 11 registers of 6 leaves onto 6 new leaf buffers (1 removed), sized up 154 drivers, put 80 repeaters on
62 nets, swapped 68 cells' threshold voltage (the repair read -9.1 ps on 21 endpoints after the slew edits, on
estimates for the new wires, and +6.3 ps after it) and added 91 hold buffers, 399 cells in all. Its detailed
route of all 58,453 nets left 0 violations, and the round took 1 h 06 min.

The fourth round's extraction of that result reads, over every path group::

    before, slow, worst max: -11.56 ps at u_request_xbar.g_input[3].u_stage_gate.u_icg/ENA
    before, slow, worst min: 25.07 ps at u_read_beat_fifo.g_entry[3].entry[73]$_DFF_P_/D
    before, fast, worst max: 327.94 ps at u_router_port.u_cfg_gate.u_icg/ENA
    before, fast, worst min: 3.04 ps at u_linefill.fill_word[105]$_DFF_P_/D

and chooses the memory port's chains that the earlier top runs had to rebuild as well: the tie-driven address,
length, size and burst outputs through two or four buffers, with detours of up to 250 um and slews of up to
780 ps at SS, and the weak BUFx2 output buffers of ``axi_wdata[112]`` to ``[127]``.

The fourth round rebuilt 102 chains (156 buffers removed, 166 repeaters added), swapped 4 cells' threshold
voltage for setup and added 21 hold buffers, 210 cells in all; on its own estimate for the new wires it read
+10.9 ps of setup at SS and +10.0 ps of hold at FF. Its detailed route of all 58,953 nets left 0 violations
(1 h 01 min for the round). The fifth round's extraction of that result reads::

    before, slow, worst max: 7.79 ps at u_router_port.rtr_out_data[7]$_SDFF_PN0_/D
    before, slow, worst min: 28.65 ps at u_request_xbar.g_output[5].word[58]$_DFF_P_/SI
    before, fast, worst max: 328.33 ps at u_router_port.u_cfg_gate.u_icg/ENA
    before, fast, worst min: 8.35 ps at u_request_xbar.g_input[7].stage[55]$_DFF_P_/D

so setup and hold pass, and 88 port chains read over the fifth round's 250 ps target, two of them over the
320 ps limit (``axi_awvalid`` 356 ps, ``axi_araddr[25]`` 338 ps), which the fifth round rebuilds.

The fifth round rebuilt those 88 chains (141 buffers removed, 172 repeaters added), swapped 3 cells' threshold
voltage and added 5 hold buffers, 181 cells in all (+12.4 ps of setup at SS and +10.1 ps of hold at FF on its
own estimate). Its detailed route of all 59,026 nets left 0 violations (1 h 04 min for the round). The sixth
round drew the 15 nets of the core_clk trunk at the layers' own width, with no cell or route changed.


The finishing stage wrote the GDS, netlist and extraction (9 min) and the views followed. The sign-off of the
result (``signoff run signoff/ccx_top.toml -j 8 --record --only`` every check but coverage, mutants, drc and
rebuilt, 27 min, ``runs/ccx_top_signoff.txt``) reads ``SIGNOFF FAIL``, 22 checks passed:

=====================================  ============================================================================
check                                  ``top_held_events``
=====================================  ============================================================================
slack                                  passes: setup +3.0 ps at SS (``u_tile4/rq_out_valid`` into the request
                                       crossbar's input 4), hold +9.2 ps at FF and +28.6 ps at SS, both modes
power                                  391 mW at SS on the workload; failed only because the pending row
                                       ``ccx_top:power`` had nothing left to excuse, and the row is now removed
ir                                     2.0586% on VDD (13 mV at ``u_tile7``), 2.0232% on VSS, against 2%
electrical                             4 pins over 320 ps at SS, worst ``place27826/A`` and ``eco_repeater_287/A``
                                       at 0.3308 ns; TT 0.3174 ns and FF pass
clocks                                 2 clock pins over 60 ps at TT, ``u_linefill.beat_words[119]`` at 84.8 ps;
                                       port skew passes for both clocks
lvs, routing, equiv, gatesim, and the  pass
rest run
drc                                    not run
=====================================  ============================================================================

Our own checks on the same layout (``make flat-clock flat-timing top-ir floorplan-targets scan-shift-sim
four-state-sim NUM_CORES=4 -k``): top IR 1.905% on VDD and 1.904% on VSS (passes; signoff's own figure is
0.15 points higher, not traced), floorplan targets pass (channels 9.72 um, SLVT 2.2% tile, 0.3% top, 1.7%
overall), the scan flush and the four-state reset run pass. Flat clock fails: 48,044 sinks at 526.1 to 676.9 ps,
mean 584.3 ps, skew 150.8 ps. Flat timing fails in functional mode at SS: -47.0 ps on 60 endpoints (TNS
-1,092.8 ps), all in the request crossbar's input FIFOs behind the tiles' ``rq_out_valid``, the worst
``u_request_xbar.g_input[4].u_buffer.u_fifo.count[2]``, which the top's sign-off reads at +3.0 ps through the
tile's Liberty view; mem_clk (+93.6 ps), hold (+28.6 ps at SS) and shift mode (hold +4.3 ps at FF) pass.  ``make flat-ir`` then read 2.742% on VDD
and 2.730% on VSS at 1.25 times the power (passes). The drc check and ``make handoff`` have not run on this top.
