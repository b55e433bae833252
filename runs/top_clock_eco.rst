The top's drc check, and a clock ECO tried on the routed top (``top_drc_round5``, ``top_clock_eco``)
====================================================================================================

Both runs continue run ``top_eco_round5`` (``top_eco_port_chains.rst``) on the same build folder: the same
tile, the top routed in run ``top_m5_cut`` and its five ECO rounds, 12 threads for the flow.

``top_drc_round5``: the top's drc check on the fifth round's GDS
----------------------------------------------------------------

``signoff run signoff/ccx_top.toml --only drc -j 12`` on the GDS of ``top_eco_round5`` ran for 1,680 s (the
deck on 396 of the die's 1,980 windows of 10 um, as signoff draws them; the earlier estimate of 7 hours came
from a run on 2 jobs). It is open on two rules that stock blocks do not break::

    fail rule/M6.W.3: 2 of 'M6 vertical width may not be an even integer multiple of its minimum width'
         at (96.46, 165.39) in ccx_top, (96.56, 165.39) in ccx_top
    fail rule/M7.W.3: 2 of 'M7 horizontal width may not be an even integer multiple of its minimum width'
         at (234.64, 165.74) in ccx_top, (234.64, 165.49) in ccx_top
    note: 708397 markers lie in 18 rules that stock blocks break too, and are not judged

Both places lie on the spine's middle line (y = 165 um), where the core_clk trunk runs, and the trunk is the
only wire of the top routed at a width other than its layer's own: its rule ``clock_trunk``
(``flow/scripts/top_pre_cts.tcl``) doubles the width of M6 and M7, so a jog of it across its layer's
direction is twice the least width, which the rules forbid. The extraction rules of the platform hold one
width for each layer (``Metal 6 RESOVER``: one width, 0.032 um, 0.0118795 ohm per nm), and the extracted
trunk reads about 14 ohm a micron on its 85 um stages, the layer's own: the rule buys no resistance in our
extraction (``clock_trunk_3_net``: 1,218.9 ohm on its longest segment). The sixth round tried below took it off.

What the flat clock of ``top_eco_round5`` shows
-----------------------------------------------

We read OpenSTA on both levels' final netlists and extractions at SS with the functional constraints (the
set-up of ``scripts/flat_clock.tcl``), path by path:

* Trunk: the pin to the centre buffer ``clock_trunk_6`` takes 234.4 ps, and to the column taps 344 to 351 ps.
  Each tap drives a BUFx16f delay buffer (``clock_delay_0`` to ``clock_delay_3``, 26.1 ps on ``u_tile3``'s
  path) to the two tiles' clock pins, and the root buffer of its column's register tree. The balancing after
  the tree (``flow/scripts/top_post_cts.tcl``) had put those buffers there, since on the estimates of
  placement the top's registers read later than the tiles. Inside the tile, five delay buffers and the
  register tree follow (``u_tile3``: 572.4 ps at the launching register of the worst flat path).
* The top's registers: 12,116 clock pins at 537.0 to 675.8 ps, mean 594.8 ps. The latest (over 640 ps,
  about 340 pins) hang below clock gates of one drive: the crossbars' output gates (``ICGx1`` with 173.5 ps
  of slew on its gated net, 87.2 ps through the gate on the path of the return crossbar's output 6), and the
  line-fill queue's far registers on the leaf buffers of the second round, below the gated trees of the
  word and beat gates, three tree levels deeper than the register trees' leaves (``u_linefill.fill_word[11]``:
  48.4 ps in its leaf buffer after a parent that drove 43.1 fF).
* Flat setup misses by 6.4 ps from ``u_tile3/u_bank.u_return_queue.out_valid`` (clocked at 572.4 ps) into
  ``u_return_xbar.g_input[1].u_buffer.u_fifo.write_select[0]`` (clocked at 564 ps; 488.9 ps with the early
  derate). The worst flat paths the other way, top to tile, read +49.4 ps at SS; hold reads +32.2 ps top to
  tile and +99.1 ps tile to top at FF (OpenSTA through the tiles' pins).

What-ifs, on the same extraction (not routed):

* The trunk's nets with half the resistance and 1.3 times the ground capacitance, as a wider rule would
  give if the extraction honoured width: the tile pins 29.5 ps earlier. Not taken, since the extraction
  does not honour it.
* BUFx24 SLVT in place of every BUFx16f SLVT of the trunk: the tile pins 45.3 ps later.

``top_clock_eco``: a sixth round, tried and not taken into the flow
-------------------------------------------------------------------

A script of a sixth round (kept outside the repository; this section says what it did) read the fifth
round's routed database with an extraction of its own and:

0. took the double-width rule off the trunk's 15 nets;
1. took out the four delay buffers before the tiles' clock pins, so that each tap drove its tiles' net
   alone, and moved the root buffer of each column's register tree up to the tap's input (a first trial,
   which left the root on the tap, read the tile pins 25 ps earlier and the registers 21 ps later on the
   round's estimates);
2. sized up 14 clock gates above leaves of top registers over 625 ps at SS, the crossbars' output gates and
   two of the router port's entry gates, ICGx1 to ICGx3 or ICGx4 (gated nets from 120 to 182 ps down to 46
   to 60 ps on the extraction). A trial that also moved each late leaf buffer one level up its tree, one
   leaf after another on timing that the earlier moves had already changed, overloaded the gated nets above
   them and read arrivals up to 1,141.6 ps; that step was dropped before the run;
3. gave 2 leaves one delay buffer each (early, or capturing with under 25 ps of setup slack, where launch and
   hold slack allowed);
4. repaired setup to 20 ps and hold to 10 ps, and routed every signal net again.

Its own estimates after repair: tile pins 365.4 to 371.9 ps (385.1 to 394.7 ps before), the top's registers
523.7 to 653.1 ps, mean 578.2 ps (537.0 to 675.8 ps, mean 594.8 ps before), worst setup of the top's own view
+21.0 ps.

The first run routed without a violation and then stopped at the check after the fill cells on 3 overlaps,
without writing its database: the crossbars' output gates stand FIRM (``top_registers.tcl``), the legalizer
moves no FIRM cell, and the grown gates overlapped their neighbours. The second run, with each grown gate
set to PLACED, routed every net again to 0 violations in 5 passes and finished.

Routed and extracted, it was worse than the fifth round, by the flat scripts and the top's sign-off (which
was stopped after the slack and record figures were written):

=====================================  ======================  ======================
figure (SS unless named)               ``top_eco_round5``      ``top_clock_eco``
=====================================  ======================  ======================
flat core_clk insertion                537.0 to 675.8 ps       534.0 to 678.9 ps
flat core_clk skew                     138.8 ps                144.9 ps
tiles' sinks                           564.0 to 642.1 ps       562.4 to 654.9 ps
flat setup, functional                 -6.4 ps, 18 endpoints   -8.1 ps, 1 endpoint
flat hold at FF                        +8.2 ps                 +3.9 ps
top setup in sign-off                  +1.899 ps               -8.12 ps
top hold in sign-off                   +8.297 ps               +1.282 ps
=====================================  ======================  ======================

The columns split: ``u_tile2``, ``u_tile3``, ``u_tile6`` and ``u_tile7`` came 0.2 to 1.6 ps earlier on their
means and ``u_tile0``, ``u_tile1``, ``u_tile4`` and ``u_tile5`` 4 to 14 ps later, where the estimate had every
tile about 20 ps earlier; the latest sinks became the line-fill queue's word registers (678.9 ps), which the
round did not touch. Why the western columns came later was not read before the session's end: after the
round each half-branch buffer (``clock_trunk_8``, ``clock_trunk_14``) drives two taps and two root buffers
over about 155 um, which the round estimated as one lumped load.

The round is not in the flow, and the top's figures stay those of ``top_eco_round5``. What it showed, for the
next change of the top's tree (best at the clock-tree stage, where the trunk is placed):

* the trunk's double-width rule breaks rule/M6.W.3 and rule/M7.W.3 and buys nothing in extraction;
* the output gates of one drive are the latest of the top's registers on the return crossbar, and gates of
  three or four drive bring their gated nets under 60 ps;
* the ECO's lumped estimate of a rewired clock net is far from the routed figure, so clock changes on the
  routed database need the route and extraction to be judged.
