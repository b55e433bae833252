Top ECO rounds on the routed top (``top_m5_cut_eco``, ``top_eco_slew``)
=======================================================================

Both runs continue run ``top_m5_cut`` (``top_m5_cut.rst``): the same tile and the same routed top, on 12 threads.

``top_m5_cut_eco``: the first round to its end
-----------------------------------------------

Commit 6934a99's flow, ``make ccx_top-final NUM_CORES=12``, run alone on the machine. The first ECO round
(``top_eco.tcl``) read the route's extraction, swapped 71 cells to faster threshold voltages for setup, added
hold buffers to 5 ps, and routed every net again: 38,248 violations after the first pass, 9,464, 7,304, then
15, 9 and 9, and 0 at the end (about 45 min in the detailed router, up to 28.9 GB). The finishing stage and the
GDS merge followed. So ``make ccx_top-final`` has now run to its end.

Sign-off (``signoff run signoff/ccx_top.toml -j 3`` with every check but coverage, mutants, drc and rebuilt,
from a work tree of commit 6934a99 over a copy of this build, 34 min):

===================  ============================================  =============================================
check                top_m5_cut_noeco (no ECO)                     top_m5_cut_eco
===================  ============================================  =============================================
setup at SS          -42.6 ps, 128 endpoints                       -4.2 ps, 5 endpoints, 7.4 ps in all
                                                                   (``u_tile3/rt_out_data[41]`` to the return
                                                                   crossbar's output 5 credit)
hold                 +1.4 ps                                       +2.9 ps (SS and FF)
clock slew (TT)      105.05 ps, 159 pins                           105.08 ps, 158 pins
data slew (SS)       334 pins, 0.988 ns                            349 pins, 0.956 ns
===================  ============================================  =============================================

Lock, size, placement, structure, design, grid, crossings, equiv, macros, lvs, parasitics, corners, bench, rtl,
constrained, exceptions, sdc, routing, gatesim, levels and goals pass. Power and ir stop on the locked SRAM
powers as before, and record on the figures of ``top_step_103``. The setup left over is the first round's
estimate against the routed result: the round repaired to +5.1 ps on the extraction of the route it started
from, and its new wires read a few ps worse once routed.

Where the slew misses come from
-------------------------------

We read the sign-off of ``top_m5_cut_noeco`` (OpenSTA on its layout and SS extraction, and the positions of
the cells in each stage's database). The data misses at SS fall into three kinds:

* Nets that a tile's output drives. The router port sits at the spine's west end, so the event outputs of the
  eastern tiles run 300 to 440 um along the spine to its input buffers: ``u_tile7/evt_out_data[34]`` at
  (483, 122) um drives two flops at (46, 158) and (46, 173) um over 95.7 fF of wire with no buffer, and they
  see 0.988 ns. The resizer's ``repair_design`` does not buffer a net driven by a hardened block: run on this
  layout and extraction, it inserted 76 buffers and sized 59 cells elsewhere and left this net as it was.
* Input ports whose buffers the legalizer moved. ``axi_rdata[3]`` enters at (264, 0) um under a bottom tile.
  The placement's repair put its buffers on the straight line to their loads, over the tile, and the
  legalizer took ``wire28306`` from (236.5, 0.8) to (236.7, 122.3) um and ``wire28305`` from (127.6, 4.0) to
  (26.1, 4.1) um, to the nearest free rows. The repair after the global route then added a BUFx24 at the
  spine's centre (172.4, 123.4) um, which drives 265 um of wire back to (26.1, 4.1) um: 0.953 ns at
  ``wire28305/A``. Four such chains carry the misses of 0.52 to 0.95 ns.
* Weak drivers of middling wires: INVx1 and SDFHx1 outputs into tile inputs and crossbar buffers 100 to
  250 um away, and the BUFx2 output buffers of the memory port, whose wires cross a bottom tile on M7. The
  extraction gives that M7 wire about 0.33 fF a micron, against 0.147 in the platform's layer table that the
  repair reads, so the repair left them at 0.32 to 0.6 ns.

The clock misses are the line-fill queue's gated leaves: 19 leaves whose BUFx12f drives 10 to 18 registers
spread over about 45 um, up to 108 ps at SS on ``clknet_1_1_0_u_linefill.beat_clk_clone2``.

``top_eco_slew``: a second round for slew
-----------------------------------------

``top_eco2.tcl`` (``flow/ccx_top/eco2.mk``) reads the first round's routed database with an extraction of its
own and, before the repair of the first round:

1. puts each clock leaf's registers over 52 ps at SS onto new buffers of the leaf's master, at most six a
   buffer, at their centre under the net above the leaf, and removes a leaf buffer left with no register;
2. sizes up the driver of each data net over 280 ps at SS, within its cell family and threshold voltage, to
   the first size under 280 ps on the extraction;
3. gives the nets still over, and those driven by a tile or a port, repeaters (BUFx12f, at most 100 um apart)
   along the L-shaped path from the driver to the loads, each slid off the tiles to rows where it falls on
   one.

A trial on the route of ``top_m5_cut`` (``ECO_TRIAL=1``, which stops before routing) gave 208 registers of
19 leaves on 44 buffers, 559 nets over 280 ps, 482 drivers sized up and 134 nets with repeaters, and then
setup +5.02 ps and hold +5.06 ps on the estimate.

The run on ``top_m5_cut_eco``'s database (``make ccx_top-final NUM_CORES=12``, with the second round of
commit d567754 before the two fixes described under ``top_eco_round3``): 209 registers of 19 leaves on 45 buffers (6 leaf buffers removed), 552 data nets over 280 ps, 476 drivers
sized up, 136 nets with 230 repeaters; then 23 threshold-voltage swaps for setup (+5.09 ps on the estimate) and 16
hold buffers (+5.27 ps at FF, +6.71 ps at SS), 790 cells new, resized or moved. Every net was routed again:
38,835 violations after the first pass, 10,064, 7,533, then 39, 22, 22 and 0 (about 1 h 15 min, slower while
the sign-off above ran beside it). Sign-off with the same checks (``-j 8 --record``, 23 min;
``runs/ccx_top_signoff.txt``):

===================  =============================================  =============================================
check                top_m5_cut_eco (first round)                   top_eco_slew (second round)
===================  =============================================  =============================================
setup at SS          -4.2 ps, 5 endpoints                           -11.6 ps, 22 endpoints, 93.7 ps in all
                                                                    (``u_linefill.lookup_bank[7]`` to
                                                                    ``u_linefill.g_entry[0].depend_valid``)
hold                 +2.9 ps                                        -7.8 ps at SS (``scan_in[33]`` to the request
                                                                    crossbar's output 5 word 16, SI), -1.7 ps at
                                                                    FF, one endpoint each
clock slew (TT)      105.08 ps, 158 pins                            105.77 ps, 3 pins
                                                                    (``u_linefill.beat_words[19]``)
data slew (SS)       349 pins, 0.956 ns                             11 pins, 0.898 ns, all at repeater inputs
                                                                    of port nets (``eco_repeater_26/A``)
cell area            9,713.7 um2                                    9,808.5 um2
wire                 1,313,300 um                                   1,320,050 um
===================  =============================================  =============================================

The other 21 checks pass as before (routing, lvs, gatesim, equiv, rtl and the rest); power and ir stop on the
locked limits. The figures are recorded in ``runs/signoff.csv``.

So the slew misses fell from 349 to 11 and the clock-slew misses from 158 to 3, and the timing went the other
way: the round's estimate left out the wires of its 230 repeaters and 45 clock buffers, and its new clock
leaves moved registers' clocks by a few ps, so routed it read 16.7 ps worse in setup and 14.5 ps worse in hold
than it estimated. The 11 slew misses are repeater chains of port nets whose path crosses a tile: where no row
lay ahead on the path, a repeater slid back toward the driver, and one chain left ``eco_repeater_25`` at the
die's south-west corner (26.4, 3.0) um, 268 um from the repeater that it drives.

The project's scripts on this database (``make flat-timing flat-clock top-ir flat-ir floorplan-targets
scan-shift-sim four-state-sim``):

==================  ===========================================================  ======
script              result                                                       verdict
==================  ===========================================================  ======
flat timing         setup -11.6 ps at SS (func, 26 endpoints), mem_clk -10.8 ps  fail
                    at ``u_axi_master.aw_line``; hold -10.6 ps at SS (func, one
                    endpoint), -2.9 ps at SS (shift), -1.7 ps at FF
flat clock          core_clk 535.3 to 678.7 ps, mean 592.9 ps, skew 143.4 ps     fail
                    (caps 595 and 100 ps); the latest the line-fill queue's
                    ``fill_word[147]`` and the return crossbar's output 6 words
top IR              VDD 1.903%, VSS 1.896% at the workload's power (2.0%)        pass
flat IR             VDD 2.739%, VSS 2.720% at 1.25 times the power (3.0%)        pass
floorplan targets   tile 56.0%, channels 9.72 um, 1.80 to 1, SLVT 2.2% in the    pass
                    tile, 0.2% in the top, 1.7% overall
scan flush          every top and tile chain                                     pass
four-state reset    RTL and final netlist                                        pass
==================  ===========================================================  ======

Known weaknesses of the round: the far-sink part repeats the tile ECO's (``tile_eco.tcl``, part 1b), kept
apart so that the signed-off tile's stage inputs do not change; a repeater that cannot reach rows ahead on its
path goes back toward the driver instead of being dropped; and the new wires are not estimated, so the round's
own slack and slew figures are optimistic for the nets it creates.

``top_eco_round3``: the third round
-----------------------------------

``flow/ccx_top/eco3.mk`` runs the same script on the second round's routed database with its own extraction and
repairs setup and hold to 10 ps (commit d567754's flow, whose ``top_eco2.tcl`` has two fixes made for this
round: new cells and nets are numbered on from an earlier round's, since odb refuses a name in use, which stopped the
first try of this round with ``invalid command name "NULL"``; and a leaf buffer without an input net is left
alone). The second round's run used the script before those fixes, which change nothing for it, since it met
no earlier names and no leaf buffer without an input. The round's script and the finishing stage were started by hand with the commands of the
Makefile's recipes on the same build folder (the second round's key had changed with the fixes), and the
stage files marked done after them.

On the second round's extraction it found 5 far registers of 4 leaves (one of them under the top's delay
buffer ``clock_delay_405``, which it removed, so that register lost that delay), 189 data nets over 280 ps
(this extraction reads more nets over than sign-off's), sized up 164 drivers and gave 65 nets 80 repeaters;
then 42 threshold-voltage swaps (setup +10.1 ps on the estimate) and 84 hold buffers (+10.1 ps), 374 cells
changed. The whole reroute: 38,957 violations after the first pass, 9,567, 7,942, then 30, 30 and 0.

Sign-off with the same checks (``-j 10 --record``), and the project's scripts:

===================  =============================================  =============================================
check                top_eco_slew (two rounds)                      top_eco_round3 (three rounds)
===================  =============================================  =============================================
setup at SS          -11.6 ps, 22 endpoints                         -55.9 ps, 40 endpoints, 1,123 ps in all
                                                                    (``axi_wready`` to
                                                                    ``u_axi_master.w_next_mask[3]``, mem_clk)
hold                 -7.8 ps at SS, -1.7 ps at FF                   passes at every corner and mode
clock slew (TT)      105.77 ps, 3 pins                              passes (every clocks item)
data slew (SS)       11 pins, 0.898 ns                              9 pins, 0.613 ns (``eco_repeater_295/A``)
flat timing          -11.6 ps; hold -10.6 ps at SS                  -55.9 ps (40 endpoints); hold +28.0 ps at
                                                                    SS, +7.4 ps at FF; shift mode passes
flat clock           535.3 to 678.7 ps, skew 143.4 ps               537.1 to 674.1 ps, skew 137.1 ps
top IR, flat IR      1.903% / 1.896%; 2.739% / 2.720%               1.903% / 1.896%; 2.739% / 2.721% (pass)
other scripts        floorplan, scan flush, four-state pass         the same pass (SLVT 0.2% top, 1.8% overall)
cell area            9,808.5 um2                                    9,848.7 um2
===================  =============================================  =============================================

So the third round closed hold and the clock slew, and lost setup on the memory port's input paths: the
repeater it put on ``axi_wready`` (and on other port nets) adds delay to paths that enter with 940 ps of
input delay, and, as in the second round, its estimate left out the new wires. The repeaters are placed
without regard to slack, and the setup repair that follows swaps threshold voltages only, so it cannot take a
repeater out. The clocks check of this run fails only on its pending row, since removed.
