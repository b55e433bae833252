The tile's ECO in two rounds (``tile_eco_leaf``, ``tile_eco_round2``)
======================================================================

Both runs start from the routed database of ``tile_slvt_route`` (``5_3_fillcell.odb``, its route stage
unchanged) in the same build, 8 threads, ``make ccx_tile-views`` and then ``signoff run signoff/ccx_tile.toml``.

First round with the gate move, far sinks and 20 ps of hold (``tile_eco_leaf``)
-------------------------------------------------------------------------------

The flow of commit 52aa095. The ECO's first round now also clocks the request queue's output gate one buffer
earlier (``ECO_SKEW_GATES``), gives the far sinks of a clock leaf a buffer of their own (``ECO_LEAF_SLEW``: the
nine fill-queue registers about 50 um from their leaves' buffers, whose clock pins read 60.3 ps of slew at TT
in ``tile_slvt_route``), and repairs hold to 20 ps instead of 10. Its report (``5_4_eco.txt``)::

    u_cluster.u_request_queue.u_output_gate.u_icg: clock from clknet_leaf_9_core_clk to clknet_1_0__leaf_core_clk
    eco_leaf_buffer_3: 3 registers of clknet_3_1_0_u_bank.u_fill_queue.g_entry\[4\].entry_clk, from clknet_0_u_bank.u_fill_queue.g_entry\[4\].entry_clk
    after skew, slow: setup -2.83 ps at rq_out_data[23]; hold 11.39 ps at u_cluster.u_writeback.g_entry[1].rd[1]$_SDFF_PN0_/SI
    after repair, slow: setup 13.62 ps at u_cluster.u_writeback.g_entry[1].u_gate.u_icg/ENA; hold 47.25 ps at u_bank.hold_request[19]$_SDFF_PN0_/SI
    after repair, fast: setup 93.41 ps at rt_out_data[19]; hold 14.74 ps at u_bank.u_fill_queue.g_entry[1].value[58]$_DFF_P_/D
    after repair: clock slew at the far sinks of clock leaves at most 8.9 ps (u_bank.u_fill_queue.g_entry[4].value[58]$_DFF_P_/CLK)
    1673 cells new, resized or moved

The whole tile was routed again (10,341, 1,644, 1,350, 57, 9, 9, 0 violations). Sign-off::

    OPEN  slack        33 of 36 items passed
            fail output_setup/func/SS: -0.01051 ns (at least 0), u_cluster.u_request_queue.rq_out_data[78]$_SDFF_PN0_/QN to rq_out_data[78]; 8 of 253 endpoints miss, by 0.02372 ns in all
            fail hold/func/FF: -0.005516 ns (at least 0), u_bank.u_request_buffer.g_entry[3].value[2]$_DFF_P_/QN to u_bank.lf_miss_line[24]$_SDFFE_PN0P_/SI; 8 of 9727 endpoints miss, by 0.01622 ns in all
    FAIL  clocks       10 of 11 items passed
            fail pending/*: nothing fails under the pending row ccx_tile:clocks: remove the row

So the clock slew now passes (43.4 ps at most), and the outputs improved from 37 misses (13.2 ps) to 8
(10.5 ps), but the routed tile again read about 24 ps worse on the outputs and 20 ps worse on hold than the
ECO's estimate. The hold misses are scan inputs captured under the register tree's first net
(``clknet_0_core_clk_regs``), on which the skew step hung six new buffers; the ECO reads every net's wires from
the extraction of the database that it started from, so the wires of the new clock nets and of the new branches
of the nets above them were left out, and those nets came out later once routed. The cell area grew from
3,688.3 to 3,852.6 um2 (utilization 56.9% in sign-off's figure, over the 54% +/- 2 that the project holds), most
of it in hold buffers.

Second round (``tile_eco_round2``)
----------------------------------

The flow of commit b99a542 and the one after it: a second round (``flow/ccx_tile/eco2.mk``) reads the first
round's routed database with an extraction of its own, so that the new clock nets have their wires, changes no
clock net, repairs setup and hold, and routes again only the nets around what it changes. Its buffer removal
crashed OpenROAD's setup repair on the first try::

    Signal 11 received
     3# rsz::Resizer::stitchTrees(...)
     4# rsz::Resizer::estimateSlewsAfterBufferRemoval(...)
     6# rsz::UnbufferMove::doMove(sta::Path const*, float)

so the second round removes no buffer (``ECO_SETUP_ARGS = -skip_buffer_removal``). Its estimate before the repair
equalled sign-off's figures of the first round (setup -10.30 ps at ``rq_out_data[78]``, hold -5.52 ps at
``u_bank.lf_miss_line[24]``/SI), and the repair read::

    after repair, slow: setup 5.76 ps at rq_out_data[16]; hold 47.23 ps at u_cluster.u_request_queue.rq_out_data[23]$_SDFF_PN0_/SI
    after repair, fast: setup 76.51 ps at rt_out_data[19]; hold 20.01 ps at u_cluster.u_writeback.g_entry[2].data[9]$_DFF_P_/SI

with 27 cells swapped to a faster threshold and 35 hold buffers; 327 cells were new, resized or moved, and 11,391
nets, those of the changed cells, of the cells beside them and of the wires across them, were routed again.

Its detailed route of those nets went 11,619, 1,273, 940, 176, 129, 123 and 122 violations in its first seven
passes (about 35 minutes for the first, 5 to 20 for each of the others, on 8 threads beside the top's detailed
route on 7), where the first round's route of the whole tile had converged in seven (10,341, 1,644, 1,350, 57, 9,
9, 0). It was stopped in its eighth pass, so the tile was not finished or signed off with the second round, and
the top's views are still those of ``tile_slvt_route``. The second round now routes the whole tile again as
well (``ECO_REROUTE = all``, commit 9259ea5), which has not been run.

Both rounds at 10 ps of hold (``tile_eco_hold10``)
--------------------------------------------------

The flow of commit 30f9d01, built from an empty build folder with ``make ccx_tile-views NUM_CORES=14`` and then
``signoff run signoff/ccx_tile.toml --record``. Since the second round repairs hold on the first round's routed
extraction, both rounds now repair hold to 10 ps instead of 20 ps. The stages up to the route reproduced
``tile_slvt_route``: the same 207,860 um of global route and the same estimate before the ECO (setup -30.73 ps
at ``rq_out_data[23]``, hold 29.68 ps). The router's pass counts differ from the 8-thread run (6,893, 1,391,
1,101, 58, 5, 5, 0). The first round's report::

    after repair, slow: setup 13.62 ps at u_cluster.u_writeback.g_entry[1].u_gate.u_icg/ENA; hold 29.68 ps at u_bank.b2_old_tag[1]$_SDFF_PN0_/SI
    after repair, fast: setup 93.41 ps at rt_out_data[19]; hold 10.01 ps at u_cluster.u_writeback.g_entry[0].rd[2]$_SDFF_PN0_/SI
    109 cells new, resized or moved

so the 20 ps repair of ``tile_eco_leaf`` had changed 1,673 cells where this one changed 109. The whole tile was
routed again (6,890, 1,384, 1,022, 35, 4, 4, 0). The second round read the routed result and repaired it::

    before, slow: setup -12.78 ps at rq_out_data[78]; hold 18.03 ps at u_cluster.u_return_buffer.g_entry[1].word[34]$_DFF_P_/D
    before, fast: setup 73.50 ps at rq_out_valid; hold -3.65 ps at u_bank.lf_miss_line[24]$_SDFFE_PN0P_/SI
    after repair, slow: setup 4.98 ps at rq_out_data[70]; hold 32.63 ps at u_bank.u_fill_queue.g_entry[1].value[60]$_DFF_P_/D
    after repair, fast: setup 76.28 ps at rt_out_data[19]; hold 10.16 ps at u_bank.u_fill_queue.g_entry[1].value[1]$_DFF_P_/D
    134 cells new, resized or moved
    every signal net routed again (25957 nets with wires)
    detailed routing left 0 violations

with 98 hold buffers, and its whole route converged in seven passes (7,040, 1,434, 1,091, 32, 2, 2, 0; 21 min).
On 14 threads the tile took about 2 h 10 min from synthesis to its views. Sign-off passed every check but
slack, whose only failure was the pending row of the misses that this run closed; with the row taken out, the
run with ``--record`` gave SIGNOFF PASS (``ccx_tile_signoff.txt``)::

    pass output_setup/func/SS: 0.005234 ns (at least 0), u_bank.u_return_queue.out_data[19]$_SDFFE_PN0P_/QN to rt_out_data[19]
    pass hold/func/FF: 0.008173 ns (at least 0), rq_in_data[35] to u_bank.u_sram1.u_macro/addr_in[0]

==========================  ==================  ==================
figure                      ``tile_eco_leaf``   ``tile_eco_hold10``
==========================  ==================  ==================
worst output setup at SS    -10.5 ps (8 miss)   +5.2 ps
worst hold at FF            -5.5 ps             +8.2 ps
cell area                   3,852.6 um2         3,703.3 um2
utilization                 56.9%               56.0%
placed cells                27,353              25,890
clock slew at TT            43.4 ps             42.7 ps
clock latency at SS (mean)  205.2 ps            205.8 ps
clock skew                  54.7 ps             52.2 ps
IR drop (VDD)               0.289%              0.289%
==========================  ==================  ==================

The second round's estimate after its repair (4.98 ps and 10.16 ps) came within 0.3 ps of sign-off on setup
and 2.0 ps on hold, where its new buffers were timed before they were routed. Hold at FF keeps the 6 ps that the plan
reserves for flat timing, by 2.2 ps. The utilization is at the top edge of the project's 54% +/- 2.

The tile of ``tile_eco_hold10`` was built again from an empty build folder on a new machine, with the same flow
and 14 threads (``make ccx_tile-views NUM_CORES=14``, 1 h 33 min to its views). Both ECO rounds changed the same
cells (109 in the first round), and a whole sign-off run read the recorded figures exactly: SIGNOFF PASS, setup
+5.234 ps, hold +8.173 ps, 47.71 mW, 3,703.3 um2 of cells.
