Top placement: register guides and the tiles' clocked views
============================================================

The top was placed four times to the end, besides the attempts described below. Timing below is one
SS corner with ideal clocks in the top, the functional constraints, scan flops, clock gates, 5% OCV
and 35 ps of setup uncertainty, from ``scripts/timing_by_unit.tcl`` on the placed database. The
tiles enter by their Liberty views.

Runs
----

``top_place_first``
  The flow's first placement: 6-thread tiles, views written from the placed tile (no clock tree),
  no guides, one reset flop for all eight tiles, die 555.444 x 316.44 um.

``top_place_unguided``
  4-thread tiles with views written after the tile's clock tree, no guides, die 534.708 x
  316.44 um. The top's registers are clocked at the tiles' mean internal latency (208 ps), as the
  plan's balanced branches will clock them, and the tiles' clock pins at 0.

``top_place_guided_all``
  The same with register guides: every register that a tile's ports feed, or that feeds them, in
  a band of the spine beside the tile, and the router port at the west end.

``top_place_guided``
  The final guides of ``flow/scripts/top_floorplan.tcl``: each tile's crossbar input buffers and
  credit registers, its crossbar output registers and its reset flop beside the tile, and the
  router port at the west end. The line-fill queue and the AXI4 side are left to the placer, which
  puts them in the middle above the memory port unaided.

First placement
---------------

::

    tns max -24630.16
    wns max -578.80
    port scan_out                  -578.8  scan_out[12]
    u_request_xbar.g_input[3]      -219.5  u_request_xbar.g_input[3].u_buffer.credit$_SDFF_PN0_/D
    u_request_xbar.g_output[6]     -110.1  u_request_xbar.g_output[6].credits[1]$_SDFFE_PN0P_/D
                                    -79.9  u_tile7/tile_rst_n
    u_router_port                   -38.3  u_router_port.rtr_out_data[11]$_SDFF_PN0_/D

Three causes stood out. The scan outputs of the east tiles cross the die to the west edge in the
functional mode, where scan_en holds every SI input unused. One reset flop drove all eight tiles,
since synthesis had merged the eight equal flops. The tile views came from the placed tile
without a clock tree, so the boundary paths carried none of the tile's clock latency, and the
arbitration loop of the crossbars (below) was the longest path of the spine.

Fixes
-----

- The scan ports carry no captured data in the functional mode, so the functional constraints
  take them out of setup there (``set_false_path -setup``, with its reason in the file). Their
  setup is judged in the shift mode, at 10 ns. Hold stays, so the flow still repairs shift paths.
- The RTL now keeps the eight tile reset flops apart (``(* keep *)``), and the guides put each
  beside its tile.
- The tile views come from the clocked tile, so their arcs hold its real latency. The flow's
  constraints give the top's registers the tiles' mean latency until the top has its own tree.
- At 4 threads the tile ties the top bit of the thread field in ``rq_out_data`` and
  ``evt_out_data``, so its views have no arc there, and the first unguided run stopped in
  the flow's placement checks with 48 unconstrained endpoints::

      [WARNING FLW-0920] the design has unconstrained endpoints
        u_request_xbar.g_input[2].u_buffer.u_fifo.g_entry[2].entry[73]$_DFF_P_/D
        u_router_port.g_tile[0].u_buffer.u_fifo.g_entry[0].entry[34]$_DFF_P_/D

  The constraints now state both constants, as they did for ``evt_out_data[38]``. The detailed
  placement of that run was repeated with the corrected constraints.

Without guides
--------------

::

    tns max 0.00
    wns max 0.00
    worst slack max 2.86
    worst slack min -11.16
    u_router_port                  2.9  u_router_port.rtr_out_data[31]$_SDFF_PN0_/D
    u_request_xbar.g_input[4]      5.2  u_request_xbar.g_input[4].u_buffer.u_fifo.count[2]$_SDFFE_PN0P_/D
    u_request_xbar.g_input[3]     16.5  u_request_xbar.g_input[3].u_buffer.u_fifo.count[2]$_SDFFE_PN0P_/D

Timing met, but the placer ignored the floorplan. The router port landed in the middle of the
die, and the output registers of tile 0 sat 190 um east of their tile::

    router     n=  357 centre (223, 162) x 152..278 y 129..181
    xbar_out0  n=  101 centre (318, 179) x 270..348 y 167..187
    xbar_out5  n=  101 centre (275, 146) x 199..350 y 132..169

Guides that failed
------------------

The first guides also held the line-fill queue and AXI4 side in a box over the middle of the
spine. Global placement without the pins stalled once the guided regions had finished::

    [INFO GPL-1016] Region 'memory' placement finished at iteration 374
         1290 |   0.9095 |  1.618502e+07 |   +1.37% |  8.92e+07 |

The placer starts the unguided cells at the die's centre, inside that box, which is closed to
them, so the overflow stayed at 90% while the penalty grew. The run was stopped. In the second
attempt the box moved below the centre and global placement finished, but detailed placement
failed on 140 repair and port buffers::

    [INFO DPL-0034] Detailed placement failed on the following 140 instances:
    [ERROR DPL-0036] Detailed placement failed.

The detailed placer keeps every cell that is not in a guide out of it, inclusive or not, and the
guides then covered the west end and the spine's edge along the bottom tiles, where the resizer
had put those buffers. The third set leaves strips of 2.7 um along the tiles' edges, 5.4 um at the
ends of each band and 10.8 um at the west edge, and lifts the detailed placer's limit on
displacement (27 um by default). With these, the line-fill guide, now a strip of 300 x 10 um below the centre,
still did not settle (overflow between 0.44 and 0.72 after 1,770 iterations), so the final guides
leave it out. The placer puts those registers above the memory port unaided, as the unguided run
shows.

Guides beside the tiles
-----------------------

The first guides that placed held every register that a tile's ports feed, the event and miss
buffers included. The floorplan came out as planned::

    router     n=  357 centre (42, 156) x 22..55 y 142..166
    linefill   n= 3360 centre (256, 155) x 38..459 y 126..189
    axi        n=  335 centre (271, 146) x 194..355 y 136..152
    xbar_out0  n=  101 centre (101, 181) x 77..120 y 177..186
    xbar_out5  n=  101 centre (241, 135) x 222..256 y 131..139

but timing did not::

    tns max -30986.70
    wns max -272.40
    u_router_port              -272.4  u_router_port.rtr_out_data[50]$_SDFF_PN0_/D
    u_router_port.g_tile[7]    -188.7  u_router_port.g_tile[7].u_buffer.u_fifo.count[0]$_SDFFE_PN0P_/D
    u_return_xbar.g_input[0]    -93.0  u_return_xbar.g_input[0].u_buffer.u_fifo.count[2]$_SDFFE_PN0P_/D

The event buffers beside the tiles put the router port's merge and its pop 400 um away from them
within one cycle, while the tile's budget for ``evt_out`` already allows for that distance as a
plain wire. The crossbar arbiters, held beside their output's tile, put the spine twice into the
loop from one input's request to another input's grant (``g_input[4]`` to ``g_input[0]`` of the
return crossbar above). The final guides keep only the crossbar input buffers, the output
registers and the reset flop beside each tile, and leave the arbiters, the event buffers and the
miss buffers to the placer.

Final guides
------------

With the final guides the timing-driven pass of global placement stopped in its trial buffering::

    [CRITICAL RSZ-2008] buffering pin input270/Y: wire step options empty

so global placement of the top now runs without it (``GPL_TIMING_DRIVEN = 0``), and without the
routability pass, which with the guides went back to its snapshot again and again and never
settled. The placement left to timing repair alone is far worse::

    tns max -56203.88
    wns max -329.36
    worst slack min -10.46
    u_linefill.g_miss[4]       -329.4  u_linefill.g_miss[4].u_buffer.credit$_SDFF_PN0_/D
    u_request_xbar.g_input[4]  -275.5  u_request_xbar.g_input[4].u_buffer.u_fifo.write_select[3]$_SDFFE_PN0P_/D
    u_linefill                 -240.5  u_linefill.lookup_bank[5]$_SDFFE_PN0P_/D
    u_return_xbar.g_input[4]   -224.6  u_return_xbar.g_input[4].u_buffer.u_fifo.write_select[3]$_SDFFE_PN0P_/D

+----------------------------+--------------+-------------+--------------+---------------+
| figure                     | first        | unguided    | guided, all  | guided, final |
+============================+==============+=============+==============+===============+
| WNS at SS                  | -578.8       | +2.9        | -272.4       | -329.4        |
+----------------------------+--------------+-------------+--------------+---------------+
| TNS at SS                  | -24,630      | 0           | -30,987      | -56,204       |
+----------------------------+--------------+-------------+--------------+---------------+
| failing setup endpoints    | 247          | 0           | 320          | 667           |
+----------------------------+--------------+-------------+--------------+---------------+
| worst hold at SS           | +41.5        | -11.2       | -10.3        | -10.5         |
+----------------------------+--------------+-------------+--------------+---------------+
| instances (8 tiles)        | 56,247       | 53,224      | 54,971       | 57,194        |
+----------------------------+--------------+-------------+--------------+---------------+
| top's own area             | 8,557.5 um2  | 8,234.6 um2 | 8,354.4 um2  | 8,928.3 um2   |
+----------------------------+--------------+-------------+--------------+---------------+
| utilization                | 79.9%        | 79.7%       | 79.8%        | 80.1%         |
+----------------------------+--------------+-------------+--------------+---------------+

Slack in ps. The target of -59 ps is met only by the unguided placement, which ignores the
floorplan.

Worst paths and the RTL
-----------------------

Every failing path is a loop from a tile's output flop through a credit buffer that is bypassed
when empty, into an arbiter or a control decision, and back to the buffer's pop, count or credit
register in the same cycle. Such a loop crosses the spine twice once its ends stand where the
plan puts them:

- the crossbars: a tile's ``rq_out`` (or ``rt_out``) through the input buffer's bypass to the
  arbiter of the destination output, and the grant back into the input's pop and credit
  (``u_request_xbar.g_input[4]`` above, and ``g_input[3]`` at -219.5 ps in the first placement);
- the line-fill queue: a tile's ``lf_done`` into the queue's completion logic, its choice of the
  next miss, and the pop and credit of another tile's miss buffer::

      u_tile3/lf_done_id[2] (ccx_tile)                           197.3
      wire5185/Y (BUFx10_ASAP7_75t_R) ... _38570_/Y (OR5x2_ASAP7_75t_L)  825.7
      u_linefill.g_miss[4].u_buffer.credit$_SDFF_PN0_/D         1607.5   slack -329.4

- the router port: a tile's ``evt_out`` through its event buffer's bypass and the merge to
  ``rtr_out_data`` (-272.4 ps with the event buffers beside the tiles).

The placer closes them only by drawing both ends of every loop into the middle of the die, as in
the unguided run. A register at each tile input ahead of the arbitration (no bypass into the
arbiter), and a register on ``lf_done`` before the queue's completion logic, would cut each loop
to one crossing. Registering the inputs of both crossbars adds two cycles to a remote load, one
more than the spare cycle of the plan (10 of 11). These are RTL changes, left to the RTL's owner.

Hold at the boundary is about -11 ps in every run with the clocked views: the tile's earliest
output flops (164 ps after its pin) reach top registers clocked at the mean (208 ps). The top's
tree and hold repair, which are not written yet, must close it.

Not run: the top's clock tree, routing, hold at FF, the shift mode. The final guided placement is
the one in the repository then, and was in ``ccx_top_place.png`` until run ``top_tall_spine``.

Output registers alone
----------------------

``top_place_outputs_only`` kept only the crossbar output registers and the reset flops beside their
tiles and the router port at the west end, so that the placer could put each input buffer near the
arbiters that answer it. It ran on the 9.99 um channels (185 sites) and stopped in global placement::

    [WARNING GPL-0323] Divergence detected between consecutive iterations
    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative
    to minimum,and the HPWL has significantly worsened.

We did not retry it with other placer settings. Moving the input buffers would shorten the
crossbar loop but not the line-fill and event loops, so the next step is the RTL registers above.

Committed floorplan and grid
----------------------------

``top_place_guided_grid`` is the committed configuration: the final guides, 9.99 um channels and the
re-pitched M8 and M9 of ``runs/ir_early_top.rst``. Timing is as before, within the spread of the
placer::

    tns max -51279.54
    wns max -306.62
    u_linefill.g_miss[4]        -306.6  u_linefill.g_miss[4].u_buffer.credit$_SDFF_PN0_/D
                                -256.1  u_tile3/lf_fill_valid
    u_return_xbar.g_input[4]    -239.8  u_return_xbar.g_input[4].u_buffer.u_fifo.write_select[3]$_SDFFE_PN0P_/D
    u_request_xbar.g_input[4]   -199.6  u_request_xbar.g_input[4].u_buffer.u_fifo.write_select[2]$_SDFFE_PN0P_/D

The area and instance columns of the table are left empty for this run, which was read only for
timing and IR.

