The top's clock tree built again at the clock-tree stage: a study (``top_cts_rework``)
=====================================================================================

The flat clock of the routed top misses both caps (``top_eco_round6``: insertion 535.7 to 674.4 ps against
595 ps, skew 138.7 ps against 100 ps), and a clock ECO on the routed database came out worse
(``top_clock_eco.rst``). This study changed the top's clock-tree stage (``flow/scripts/top_pre_cts.tcl``,
``flow/scripts/top_post_cts.tcl``, ``flow/ccx_top/route.mk``) in a work tree of its own, on a copy of this
commit's placed top and tile, and judged each change at the clock-tree stage and the global route, as the
flow asks. None of it is in the flow yet: the top's routed figures come from the present tree, and a tree
built again needs the route and the ECO rounds after it. ``top_cts_rework.diff`` holds the last trial's
changes against this commit's three files (``git diff`` of the work tree, with the comments completed).

How the figures were read
-------------------------

A script of the study (not in the repository) loads the stage's database into OpenROAD with the flow's
libraries, propagates the clocks, unsets the tiles' pin latencies as ``top_post_cts.tcl`` does, and reads
each register clock pin's arrival at SS with ``::clock_arrival::latencies`` of signoff's constraint procedures
(midway between the early and late arrival), on placement estimates with clock wires of M6's resistance and
capacitance (the platform's ``setRC.tcl``), or on the global route's estimates. On the clock-tree database of
``top_m5_cut`` (the present flow's tree) this reads the tile pins at 361.0 to 362.5 ps and the top's 12,116
registers at 507.1 to 592.7 ps. The same procedure on the routed, extracted ``top_eco_round5`` (both levels'
netlists and extractions in OpenSTA) reads the tiles' first clock buffers at 361.8 to 371.3 ps and each
tile's registers 163.8 to 229.5 ps after it, 183.4 to 184.2 ps on average: the tile window that the top's
registers must fit. (``scripts/flat_clock.tcl`` reads the late arrival, with the 5% derate, which is why its
figures are higher.) With the tile window of 66 ps, the flat skew cap leaves the top's registers about
P + 140 to P + 260 ps, P being the tile pins' arrival, and the insertion cap wants P + 229 ps under about
567 ps before the derate.

Trials (clock-tree stage, 4 threads, placement estimates)
---------------------------------------------------------

=====  ================================================================  ===============  ==========================
trial  change, each on top of the one before                             tile pins (ps)   top registers (ps)
=====  ================================================================  ===============  ==========================
base   this commit's flow                                                361.0 to 362.5   507.1 to 592.7, mean 531.9
1      trunk rule off; every top clock gate ICGx1 to ICGx3; the tree's   338.6 to 339.9   489.9 to 586.7, mean 522.4
       buffers swapped to SLVT before the balance (as in the tile)
2      trunk stages of at most 150 um on one path from the pin to the    307.8 to 308.6   457.9 to 553.9, mean 495.8
       centre, no common centre buffer; the clock gates on a root of
       their own at each column
3      the gates' root fed from the half branch ahead of the tap; leaf    309.6 to 310.6   451.0 to 533.0, mean 480.3
       clusters within 30 um (40 before)
6      leaves over 45 ps of clock slew cut into groups of at most 8       309.6 to 310.6   451.0 to 552.7, mean 480.4
       within 30 um, with copies of their buffer on the same parent
7      the balance's common delay at the register root only              (stopped)        17 delay buffers of 2.3 ps
8      as 6, each slow leaf cut in two only; the common delay at both     309.6 to 310.6   451.0 to 544.9, mean 480.4
       roots
=====  ================================================================  ===============  ==========================

What each step showed:

* The trunk: with M6's own resistance most of an 85 um stage's 30 to 40 ps is the buffer's own delay, so
  longer stages are faster. Stages of 114.5 um took 44 ps each and the tile pins came 30 ps earlier (trial
  2). The balance after the tree no longer puts a delay buffer in front of the tiles (offset -15.9 ps in
  trial 1, -39.8 ps in trial 3, where the present flow read +20.5 ps and delayed the tiles).
* The clock gates' root (trials 2 and 3): the tree builder gives the gates' root four levels of its own, so
  a root at the tap gained nothing for the line-fill queue's registers; fed from the half branch it took them
  20 ps earlier.
* Slow leaves (trials 3 to 8): the line-fill queue's gated leaves keep 12 to 18 registers spread over up to
  120 by 31 um, with up to 107 ps of clock slew at SS, and the tree builder's dummy loads (inverters with an
  open output) on them. Cut into many groups (trial 6) their parents drove up to 54 fF and the latest
  registers came 20 ps later; cut in two (trial 8) the slew is at most 72.6 ps on 2 pins.
* Trial 7: most of the top's registers are behind clock gates, so a delay at the register root alone moved
  the registers' mean 1.6 ps for a buffer of 25 ps and the balance put 17 buffers in line; it was stopped.

Trial 8 at the global route (``do-5_1_grt``, 4 threads, 653 s): 0 overflow, 2,252,198 of 11,759,911 resources
(19.15%), worst setup after the route's repair -29.5 ps (the present flow's route read -28.4 ps at that
point). On the global route's estimates the top's registers read 467.1 to 580.4 ps, mean 515.0 ps, 3 clock pins
over 52 ps (62.1 ps the worst), but the tile pins split by column: 313.8 to 315.1 ps in the eastern columns and
347.1 to 354.8 ps in the western ones. The western half branch (``clock_trunk_5_net``, 148 um from the centre)
took 92.4 ps where the eastern one took 51.9 ps. The global router's guides (``route.guide``) put the trunk's
horizontal runs largely on M4, with M2 and M3 at their ends, though ``top_pre_grt.tcl`` names M6 to M8 for
clock nets: 71 of ``clock_trunk_3_net``'s 89 um on M4 in the present flow's route too. M4's resistance is 1.7
times M6's in the platform's settings. Trial 3, with the same trunk, read its tile pins within 7 ps of each
other at the global route, so the layers the router chooses for the trunk decide its delay from one run to
the next.

Detailed routing of trial 8 was started on 4 threads near the end of the session; its result, if any, is
not recorded here.

What the next change of the tree takes from this
------------------------------------------------

* Keep the trunk on M6 and M7 by construction, not by the router's choice: the layer range for clock nets is
  not held for the trunk's long runs. Until then no trunk change can be judged before the route.
* Trunk stages of about 115 to 150 um, no buffer of its own at the centre, no delay buffers in front of the
  tiles; clock gates of three times the least drive, on a root of their own fed ahead of the tap; SLVT tree
  cells; slow leaves cut in two at the clock-tree stage rather than a leaf buffer in series after the route.
* On trial 8's clock-tree estimates the flat window would be about P + 141 to P + 235 ps around the tile
  window of P + 164 to P + 229 ps, with P about 310 ps, inside both caps; the global route's figures above
  show why that is not yet a result.
