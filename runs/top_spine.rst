Top: the spine's height and the trunk's rule (``top_wide_place``, ``top_m2_derate``, ``top_tall_spine``)
=========================================================================================================

These runs took the top of the present flow (SLVT clock cells, column register roots, spread register groups)
to global route with the tile's views from its clock tree stage (run ``tile_wide_cts``), each in a build of its
own on 7 threads, to find why run ``top_step_103``'s detailed route did not converge.

Wider die, 64.8 um spine (``top_wide_place``)
---------------------------------------------

On the 580.824 x 308.34 um die the detailed placement first stopped::

    [WARNING DPL-0005] Overlap check failed (1).
     u_return_xbar.g_output\[4\].word\[28\]$_DFF_P_ (SDFHx1_ASAP7_75t_R) overlaps TAP_TAPCELL_ROW_454_7709 (TAPCELL_ASAP7_75t_R)
    [ERROR DPL-0033] detailed placement checks failed.

``top_registers.tcl`` swaps each crossbar output gate with the register nearest its group's centre. The gate
(ICGx1, 0.972 um) had been placed just before a tap, and the scan flop (1.35 um) that took its site reached over
the tap. The flop now goes to the free site nearest the gate's in the same row; the fixed groups of the new
floorplan then have no overlap. The run went on from the legalized database. Global placement took 672
iterations (HPWL 978,780 um), the placement repair ended at +0.002 ps and the clock tree stage's at +0.465 ps,
hold +5.0 ps with 405 buffers; the trunk read tile pins 306.8 ps and registers 527.1 ps.

The nets that cross each vertical cut of the spine, counted from the placed database's pins::

    cut x (um)   100    150    200    225    250    275    300    350    375    400    450
    nets       1,358  1,772  2,124  2,257  2,344  2,213  2,205  2,314  2,240  1,769  1,070

The plan's count was 1,993 wires, and the 64.8 um spine gives about 1,660 tracks on M4 and M6 and 1,080 on M2
after the router's adjustments. Between x = 200 and 375 um the crossing nets use most of the horizontal
tracks, which is where ``top_step_103``'s router left its violations, at the cells' pins on M2 to M4.

Pins' tracks kept free (``top_m2_derate``)
------------------------------------------

The same database with M2 and M3 derated to 0.6 and 0.45, so that the global router keeps the pins' tracks
free. After five extra iterations 10,488 gcells were over. 738 of them, with 68,781 of the 82,245 tracks of
overflow, lay on the trunk's nets (see below); the other 9,750 gcells, 13,464 tracks over, were all in the
spine, horizontal, between x = 0 and 450 um. The spine cannot carry its wires with the pins' tracks left free,
so the spine was made 86.4 um tall (320 rows), with the west strip widened to 27.648 um to keep the outline
at 1.80 to 1 (594.216 x 329.94 um), and the memory port is now centred on the central channel.

86.4 um spine (``top_tall_spine``)
----------------------------------

Global placement took 683 iterations (HPWL 1,028,077 um, 71% utilization with the tiles), the placement repair
ended at +0.021 ps, and the clock tree stage's repair went from -670.4 ps (a line-fill word gate's enable) to
+0.133 ps, hold +5.0 ps with 364 buffers. The trunk read::

    [INFO FLW-0958] leaves balanced: registers 535.3 ps (roots 301.4 ps), tile pins 317.5 ps, tile latency 212.1 ps, offset 5.6 ps

The global route with the stock derating of M2 and M3 went into its extra iterations, and its congestion report
after ten held 27 gcells with 4,556 tracks over, of which 26 lay on trunk nets, each counted at about 200 tracks
in a gcell of 19::

    srcs: net:_07966_ net:_09235_ net:net19906 net:clock_trunk_5_net
    comment: capacity:20 usage:203 overflow:183

After all its iterations the router takes the rule off one trunk net and starts again (GRT-0273), so it does
not end. The trunk's rule was twice the width and twice the spacing. With twice the width only, the same
database routed globally with no overflow after three extra iterations (1,410,353 um; M2 29%, M4 30%, M6 24%
of their derated tracks). The flow's trunk rule is now double width only (``top_pre_cts.tcl``); this run's
database, built before that change, gets the same rule in its global route. With M2 and M3 at 0.45 and 0.35
and that rule, 4,986 tracks were still over after three extra iterations, mostly on M6 and M7, so the stock
derating stays.

``ccx_top_place.png`` shows this run's placement. The cells fill the spine from the router port at the west end
to about x = 450 um, densest in its middle rows, and leave its east end mostly empty.

The detailed route (7 threads, stopped after three passes by ``DETAILED_ROUTE_END_ITERATION=2``) took 1 h 16 min
for its first pass and 1 h 22 min for its second, at up to 24.7 GB:

============  ====================  ====================
pass          ``top_step_103``      ``top_tall_spine``
============  ====================  ====================
first         44,542                32,944
second        10,578                6,643
============  ====================  ====================

After the second pass 5,735 of the 6,643 lie on M2, M3 and M4, 1,536 of them end-of-line keep-out on M2. The third
pass had not ended when the session's runs were stopped, and where the violations lie was not read (the router
writes its map only at the end). The route converges faster than ``top_step_103``'s but not yet to a finished
top; the crossbars' logic packed in the spine's middle rows, which also sets the top's IR drop
(``top_ir.rst``), is the next suspect.

Padded cells, a sparser router port and the new grid (``top_pad_v7``)
---------------------------------------------------------------------

The flow of commit b1b2d90, in a build of its own on 7 threads, with the views of the routed tile of run
``tile_slvt_route`` (its mean clock latency at SS reads 178.6 ps there, against 212.1 ps in the clock-tree
views). Every cell keeps a site free on either side in global and detailed placement
(``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT`` and ``CELL_PAD_IN_SITES_DETAIL_PLACEMENT`` at 1), the router port's
registers take a third of their rows' sites instead of half, and the top's grid is the M7 to M9 grid of
``top_ir.rst``. The first try stopped in detailed placement on 49 fixed registers one site from a tap
(DPL-0011: the placer pads both), so the register groups now keep two sites to what is placed.

The densest 10 um bins of the legalized placement (cells' area over the bin's, taps left out), against the
same bins of ``top_tall_spine`` after its clock tree and global route:

=====================================  ====================  ====================
bins                                   ``top_tall_spine``    ``top_pad_v7``
=====================================  ====================  ====================
router port's block (x = 10 to 60 um)  57 to 82%             41 to 57%
spine's centre (x = 190 to 410 um)     up to 60%             up to 41%
=====================================  ====================  ====================

(``top_pad_v7``'s figures are before the tree, whose buffers add a few points.) The placement repair went from
-15.2 to +2.97 ps, the clock tree stage's repair from -645.9 ps (a clone of the line-fill word gate's enable)
to +0.071 ps, hold +5.04 ps with 320 buffers, and the trunk read::

    [INFO FLW-0958] leaves balanced: registers 513.3 ps (roots 292.6 ps), tile pins 339.4 ps, tile latency 178.6 ps, offset -4.6 ps

The global route ended with no overflow (1,430,624 um), and its repair went from -62.0 to +0.301 ps.
``ccx_top_place.png`` now shows this run's placement.

Its detailed route (7 threads, beside the tile's ECO on 8) took 1 h 22 min for its first pass and 1 h 32 min
for its second, at up to 25.4 GB:

============  ====================  ====================  ====================
pass          ``top_step_103``      ``top_tall_spine``    ``top_pad_v7``
============  ====================  ====================  ====================
first         44,542                32,944                30,204
second        10,578                6,643                 5,772
============  ====================  ====================  ====================

The padding and the sparser router port took 8% off the first pass and 13% off the second against
``top_tall_spine``. The third pass was running when the session's runs were stopped, and where
the violations lie was not read (the router writes its map only at the end). The flow of this run has M5 straps
5.4 um apart; the flow from commit 5d17c51 has them 2.7 um apart, which adds via stacks to the rails in the
spine and has not been routed.

The top with M5 at half the pitch, on the signed-off tile (``top_m5_half_route``)
-------------------------------------------------------------------------------

The flow of commit 30f9d01 with the views and GDS of ``tile_eco_hold10``, ``make ccx_top-final NUM_CORES=12``
from an empty build folder. The tree's repair ended at -0.053 ps on one endpoint with hold +5.00 ps (348
buffers), the global route had no overflow (1,430,536 um) and its repair ended at +0.442 ps. The detailed
router (12 threads, about 23 GB) converged at first and then stalled:

==========  ==========
pass        violations
==========  ==========
1           31,494
2           9,200
3           7,216
4           667
5 to 64     345 to 771
==========  ==========

It ended after its 64 passes with 420 violations, about 1 h 40 min in all. Of the 465 in the report of pass 55,
406 are on M5 against VSS (Metal Spacing, end-of-line spacing and keep-out), every one of them at
y = 207.88 to 208.02 um, the upper edge of the spine's top M6 VSS strap (y = 207.729 to 208.017 um), where the
M5 straps end, and spread along the spine's whole width. So the router cannot clear the signal wires on M5
that pass the ends of the M5 straps there, which the half pitch doubled in number. The other 59 are scattered
(M3 and M4 spacing, 20 shorts on M5). The ECO stage then stopped at once on the route's database::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_48845_/Y' and net '_23577_' at grid (308085, 158175): found route to 1 pins, expected 4

So no top GDS came from this run. Not yet tried: ending the spine's M5 straps on the M6 strap's centre line or
one row below it, or a grid whose M5 straps stop short of the spine's edge; the figure to beat is this run's
420 violations, and the IR drop of the spine's lowest rows (``runs/top_ir.rst``) must not come back over 2%.
