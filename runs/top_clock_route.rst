Top: clock trunk in the flow, clock-gate clones and M7 over the tiles
=====================================================================

Runs on the top, all from the placement ``top_place_scan_bound`` and the views of the tile
of ``tile_route``. Clock arrivals are at SS with 5% late derate and placement parasitics (clock wires at
M5's resistance unless said otherwise), read with OpenSTA on the flow's databases.

Placement with scan_en's own bound (``top_place_scan_bound``)
-------------------------------------------------------------

The flow's constraints put ``scan_en`` into ``mem_clk`` registers under the core-to-mem crossing bound,
whose ``set_max_delay`` outranked the eight-cycle multicycle (-778 ps in the flow's view, see
``top_cts_trial.rst``). ``constraints/ccx_top.flow.sdc`` now gives that path a bound of its own of eight
core cycles. Synthesis and placement were run again: the placement repair found no setup violation
(ideal clocks; ``top_place_strip`` had -5.0 ps).

Trunk and register tree (``top_cts_centre``, ``top_cts_clones``)
-----------------------------------------------------------------

``flow/scripts/top_pre_cts.tcl`` now builds the trunk before the tree builder: BUFx16f every 85 um or less
from the pin up the west strip and along the middle of the spine to a buffer at its centre, then
symmetric branches to the four columns, on wires of twice the width and spacing (non-default rule
``clock_trunk``). The top's registers hang on a tree that the tree builder grows from a buffer at the
centre (``-clk_nets`` names that net, ``mem_clk``'s net and every net behind a clock gate).
``flow/scripts/top_post_cts.tcl`` balances the register tree against the tiles and evens out early leaf
nets with delay buffers.

``top_cts_centre`` (no centre buffer, no clones)::

    [INFO FLW-0954] tree built: registers 549.5 ps (root 219.1 ps), tile pins 339.8 ps, ..., offset 5.7 ps
    tile pins (M5 estimate): u_tile0/1/4/5 379 ps, u_tile2/3/6/7 423 ps
    core_clk registers: 10% 594 ps, median 616 ps, 90% 676 ps, max 836 ps

The east tiles came 44 ps after the west ones, since the last trunk stage drove both halves' branches from
west of the centre. The latest registers sat behind the line-fill word gate, whose 256 registers spread
over 410 um of the spine (one of its leaves had 145 ps of slew at SS). Fourteen gates spread their
registers over more than 100 um (the line-fill word and beat gates, the four read-beat entries at 240 um,
the eight request-crossbar output gates at 110 um).

``top_cts_clones`` adds a buffer at the centre, clones every clock gate whose registers spread over more
than 100 um (one clone for each further 100 um; 24 clones, each with the original's clock, enable and test
enable) and caps the builder's leaf clusters at 16 registers within 40 um::

    [INFO FLW-0960] 24 clock gate clones for gated nets wider than 100 um
    [INFO FLW-0954] tree built: registers 563.2 ps (root 244.5 ps), tile pins 371.1 ps, ..., offset -11.9 ps
    [INFO FLW-0957] 320 delay buffers on 141 leaf nets, toward a target of 601.0 ps
    tile pins (M5 estimate): 434.6 to 436.9 ps
    core_clk registers: 1% 621 ps, median 657 ps, 99% 731 ps, max 743 ps

(The balance lines read the trunk with half M5's resistance and 1.1 times its capacitance, for the wider
wires; the rest is M5's estimate.) The eight tile pins now lie within 2 ps of each other and the top's
registers within 110 ps, from 240 ps. On these estimates the flat insertion is the tile pins' 371 to 437 ps
plus the tile's own 188 to 266 ps: about 560 to 700 ps against the 595 ps cap, so the cap is not met by
this tree. The trunk's stages take 24 to 30 ps at FF and 35 to 45 ps at SS on M5's estimate.

Hold after the tree
-------------------

With ``HOLD_SLACK_MARGIN = 10`` the repair after the tree found 9,412 to 9,517 hold endpoints at FF, most of
them scan inputs: the chains are stitched by place, so each shift path joins two neighbours on different
leaves. In one run it stopped at the resizer's buffer limit (RSZ-0060, 13,018 hold buffers, 20% of the
instances), in the other it gave up at -93 ps with 870. Read at FF on ``top_cts_clones`` before repair,
1,114 of 1,381 failing endpoints were scan inputs. The delay buffers of the leaf balance were first placed
beside a leaf's first register and legalized away from it (one leaf reached a register 108 ps after its
buffer); they now stand beside the leaf's driver. The top's repair after the tree now runs with a 5 ps
margin and a 35% buffer limit (``top_clock_route``).

The setup repair after the tree ends at about -110 ps, on paths from the router port's configuration
registers at the west end to ``u_tile7/cfg_in_data`` and from tile outputs to the crossbars' clock-gate
enables: a clock gate is clocked about 100 ps before the registers behind it, which the ideal clocks of
placement do not see.

M7 over the tiles (``top_cts_centre_grt`` and probes)
----------------------------------------------------

The first global route of the top (``top_cts_centre_grt``, after ``top_cts_centre``) ran more than 20 of its 30 extra
iterations with overflow that did not fall (19,000 after 5), and was stopped. The congestion report put 9,590 vertical overflows over the bottom row's
tiles, every one on the memory port's nets (``axi_*``) and every one in a gcell of capacity 0. Probes on
the clocked database with only the ``axi_*`` nets kept, each a global route with two congestion
iterations:

===============================================  ==========================================
probe                                            overflow
===============================================  ==========================================
as built                                         11,650
tile's M6 obstruction, or all its obstructions,  11,650
dropped from the abstract
top's M7 straps, or its M8 and M9 straps, or     11,650 (11,845 without M7 straps)
its V7 vias, dropped
tiles removed                                    none
M8 made a routing layer                          230 (M7: 2,114,581 resources, against
                                                 1,128,437 with M7 as top layer)
M8 a routing layer, blocked over the whole die   219 (M8: 0 resources)
===============================================  ==========================================

So the global router counts about half of M7's resources when M7 is its top layer, and none over the
tiles. ``flow/scripts/top_pre_grt.tcl`` names M8 a routing layer and blocks it over the whole die (no signal
can use it; the top's limit is M7), and ``flow/scripts/top_post_drt.tcl`` removes the blockage after
detailed routing.

Full run (``top_clock_route``)
------------------------------

The top's flow from the clock tree on with all of the above: clones, centre buffer, leaf clusters, leaf delay
chains beside their drivers, a 5 ps hold margin with a 35% buffer limit, and the M8 blockage::

    [INFO FLW-0958] leaves balanced: registers 587.6 ps (root 269.9 ps), tile pins 371.1 ps, ..., offset 12.5 ps
    repair after the tree: setup -110.883 ps (TNS -3,426 ps, 37 endpoints, worst u_tile7/cfg_in_data[25]);
    hold +5.000 ps after 12,283 hold buffers; 77,414 instances with the eight tiles

Global routing then had M7's full resources (2,114,581) and M8 none, but still ran extra iterations for
overflow: 15,229 after five (6,236 of the gcells horizontal) and 7,986 after ten (5,805 horizontal, 28
vertical). The run was still in its extra iterations when this record was written. The overflow has moved from the bottom row's tiles
into the spine: 4,013 in the band y = 120 to 130 um at x = 200 to 250 um (the bottom of the spine beside the
central channel, where the memory port's nets turn along the spine), about 300 to 1,250 per 10 um band
elsewhere in the spine between x = 200 and 350 um, and 1,367 at the west end of the spine (x = 0 to 50 um, y = 150 to
160 um), beside the router port's registers and pins. 1,352 of the overflowing gcells have no capacity at all. The spine's height
(64.8 um) carries every horizontal wire of both crossbars and the line fill on M2, M4 and M6, less 25% of
each for the platform's layer adjustment.
