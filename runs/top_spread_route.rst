Top: spread placement, chains by clock leaf, true tile latency and the global route
====================================================================================

Runs on the top with the tile of ``tile_grid`` (its views and GDS), from synthesis on. Clock arrivals and
slack are at SS with 5% late derate and placement parasitics unless marked FF. ``top_spread_stale``,
``top_spread`` and ``top_spread_route`` follow each other in one build and were each stopped in global
route once the cause below was found. ``top_channels`` and ``top_pins_apart`` are the placements of the last
section, judged by a global route without the clock tree.

Placement at a density of 0.40 (``top_spread_stale``)
-----------------------------------------------------

In ``top_clock_route`` the spine's centre held cells at 56 to 67% of its area from x = 200 to 375 um and
its east quarter under 10%, and most nets that crossed the centre were shorter than 100 um (1,264 of the
2,377 nets across x = 250 um spanned less than 50 um, 2,127 less than 100 um). The overflow there was
local wiring, not the buses along the spine. ``PLACE_DENSITY`` is now 0.40 (it was 0.60):

=====================  ==============================  ==============================
x (um)                 cell area in the spine, 0.60    cell area in the spine, 0.40
=====================  ==============================  ==============================
175 to 200             45%                             38%
200 to 250             56 to 67%                       39%
250 to 375             46 to 66%                       29 to 39%
400 to 425             2%                              24%
=====================  ==============================  ==============================

(Cell area over 25 um of the 64.8 um spine, taps included; ``top_clock_route`` is read after its
tree, the new placement after detailed placement.) The placement repair ended with no setup violation
(WNS +0.121 ps against ideal clocks) and 695 hold buffers.

Chains stitched again by clock leaf
-----------------------------------

``flow/scripts/scan_restitch.tcl`` runs after the leaf balance of ``top_post_cts.tcl``. Each chain keeps
its flops and its two ends and visits the flops of one leaf net in a row, the leaves in the order of their
flops' mean place in the old chain::

    [INFO FLW-0982] scan chains stitched by clock leaf: 10863 scan inputs moved, 1517 leaf groups, 15 idle buffers removed

The scan inputs then took 124 of the hold buffers after the tree, against most of 12,283 in
``top_clock_route``.

The tiles' clock pins at an ideal 0 ps
--------------------------------------

With the chains restitched the repair after the tree still inserted 7,703 hold buffers, now on the
crossbars' input buffers (2,524 endpoints in the request crossbar, 1,426 in the return crossbar). A hold
path from ``u_tile5/rt_out_data[19]`` read at FF on the database after the tree showed why::

    0.0    0.0   clock network delay (ideal)
    0.0    0.0 ^ u_tile5/core_clk (ccx_tile)
  202.3  202.3 ^ u_tile5/rt_out_data[19] (ccx_tile)
    ... four hold buffers ...

The placement's constraints give the tile pins a latency of zero (``constraints/ccx_top.tile_latency.sdc``, so that the
tile's views carry their own trees while the clocks are ideal), and ``4_cts.sdc`` still had
``set_clock_latency 0.0000 [get_pins {u_tile0/core_clk}]`` and its seven siblings: ``read_sdc`` after the
tree adds constraints and removes none. Each tile pin was therefore an ideal clock at 0 ps instead of the
trunk's 370 ps, so every tile-to-top path looked 370 ps early and every top-to-tile path as late. With
the pin latencies removed the same path holds by 303.2 ps. ``top_post_cts.tcl`` now removes both
latencies before it measures and repairs. The figures of ``top_clock_route`` after its tree (-110.9 ps
of setup, 12,283 hold buffers) were read with the same error.

Repair after the tree, with true tile latency (``top_spread``)
--------------------------------------------------------------

=======================================  ==========================  ==========================
                                         ``top_spread_stale``        ``top_spread``
=======================================  ==========================  ==========================
setup before repair                      -270 ps, 731 endpoints      -489.3 ps, 751 endpoints
setup after repair                       -123.4 ps, 44 endpoints     -164.1 ps, 121 endpoints
hold buffers after the tree              7,703                       710
=======================================  ==========================  ==========================

Every endpoint still failing in ``top_spread`` lies in the request crossbar's arbitration cycle: the
stage and entry clock-gate enables of the input buffers, their count and select registers, the output
credits and the arbiters' masks. The worst path starts in the tile::

     15.5  436.5 ^ u_tile4/core_clk (ccx_tile)
    533.3  969.8 ^ u_tile4/rq_out_data[34] (ccx_tile)
    ... bypass, route compare, arbiter, grant, OR over the outputs: 14 levels ...
          1751.0 ^ u_request_xbar.g_input[4].u_stage_gate.u_icg_clone2/ENA (ICGx1_ASAP7_75t_R)
          1650.5 ^ .../u_icg_clone2/CLK
    -65.4        library setup time
   -164.5        slack (VIOLATED)

An empty input buffer is bypassed, so a request word from the tile is compared, arbitrated and granted in
the cycle it arrives, and the grant opens the stage's clock gate. The tile's port budget for
``rq_out_*`` (an output delay of 630 ps, leaving 511 ps inside) assumed a register and a mux outside,
and the routed tile uses 533 ps from its clock pin. The tile's plan needs about 160 ps inside for a flop,
100 um of wire and the port buffer, so the next tile run takes 960 ps of output delay on ``rq_out_*`` and
``rt_out_*``, which leaves 181.5 ps inside. That run had not finished when this record was written.

Global route
------------

``top_spread``'s global route reported 28,591 overflow after five extra iterations, 17,927 of it from two
clock nets: ``mem_clk``'s root between its first buffer in the central channel and the spine counted 200
tracks of use in each of 62 gcells, and a line-fill gate's root about 190 in each of 16. Both carried the
tree builder's rule of double spacing, which it gives the root net of every gated tree (591 nets).
``top_pre_grt.tcl`` now takes those rules off (the trunk keeps its own) and derates M4 to M7 by 15%
rather than the platform's 25%, since pin access, which the derating mostly stands for, is on M2 and M3.

``top_spread_route`` (the same database after the tree, global route again)::

    [INFO FLW-0971] non-default rules taken off 591 clock nets of the tree builder

===================  ========================================================
extra iteration      overflow
===================  ========================================================
5                    802 (in the spine between x = 200 and 350 um)
10                   1,233, of which 810 over the bottom-left central tile
                     beside the memory port's pins (x = 250 to 276 um,
                     y = 0 to 13 um, gcells of no horizontal capacity)
===================  ========================================================

The memory port's nets at the south edge are those of ``axi_wdata``, ``axi_wstrb``, the address, length,
size and burst fields: their port buffers, long-wire repeaters and the tie cells of the constant fields
were placed at the foot of the channels beside tile 5 (x = 140 and 270 um), and from there a wire must
run along the die's edge over the tile to a pin, where no horizontal layer is free.

That run was stopped after its twentieth extra iteration with 1,031 overflow (717 of it at the memory
port, after 15), since the global router then took the trunk's rule off one net at a time and started its
iterations again.

The memory port's edge (``top_channels``, ``top_pins_apart``)
-------------------------------------------------------------

Two fixes were judged by a global route of the placement alone (ten extra iterations, no clock tree):

=========================================================  ==========================================
placement                                                  overflow after ten extra iterations
=========================================================  ==========================================
``top_channels``: no rows in the channels between the      545, of which 502 at the south edge beside
bottom tiles (``top_registers.tcl``), so nothing is        tile 5 (``axi_wdata``, ``axi_wstrb``,
placed at their foot                                       ``axi_araddr``)
``top_pins_apart``: the same, and the port's pins at       0 (final report: no overflow on any layer,
least five M7 tracks apart within 90 um of the centre      1,270,983 um of wire)
=========================================================  ==========================================

The first placement still had the port's 380 pins packed at 39 to 40 in every 5 um from x = 215 to 250 um
and 30 in every 5 um from x = 325 to 334 um, and none between. M7 over the tiles carries about five
wires a micron between the top's straps after its 15% derating, so the wires that found no track above
their pin ran along the die's edge to another one. In the second, ``place_pins`` got
``-min_distance 5 -min_distance_in_tracks`` (``PLACE_PINS_ARGS``) and the region grew from 60 to 90 um on
each side of the centre; with 60 um the 380 pins did not fit at five tracks (PPL-0111, 375 slots).

After ``top_channels``' clock tree the repair left -175.9 ps of setup on 134 endpoints, again all in the
request crossbar's arbitration cycle, and needed 657 hold buffers. Its global route was not run, since the
pin fix changes the placement.

Not run
-------

No top run with both fixes and the tile of the new port budgets has reached global route yet, and none
has reached detailed routing, so there is no routed top, GDS or sign-off run of the top.

Both fixes with the tile of ``tile_budget`` (``top_budget_route``)
------------------------------------------------------------------

The top was built again from synthesis with both fixes above and the views of ``tile_budget``, whose
crossbar outputs leave the tile about 110 ps sooner (``tile_budget.rst``). After the tree::

    [INFO FLW-0958] leaves balanced: registers 581.8 ps ..., tile pins 370.5 ps, tile latency 210.8 ps
    repair after the tree: setup -553.2 ps on 673 endpoints before, -79.5 ps on 31 endpoints after;
    hold +5 ps with 795 hold buffers

The worst path is still a tile's request into the request crossbar's arbitration, now from
``u_tile4/rq_out_valid`` (419.7 ps after the tile's clock pin) through two repeaters across the spine and
13 levels to an entry gate's enable, -79.6 ps. Next in line is ``axi_rvalid`` into a read-beat entry gate
of ``mem_clk``, -12.3 ps. Its global route had 552 overflow after five extra iterations, all horizontal
in the spine's centre (x = 250 to 300 um) and none at the memory port (802 after five in
``top_spread_route``). The run was still in its extra iterations when this record was written; its end
is not in this record.
