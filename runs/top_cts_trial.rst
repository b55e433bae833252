Top clock tree: first trials
============================

Three clock-tree runs started from the committed top placement (``top_place_timing_driven``, with the tile's
views written after its clock tree). None of them is the flow's result yet; they measured where the clock
insertion goes. Arrivals are at SS, with 5% late derate, the SDC's BUFx4 driving cell on ``core_clk`` and
placement parasitics (clock wires at M5's resistance).

Runs
----

``top_cts_trunk_70``
  ``flow/scripts/top_pre_cts.tcl`` takes the eight tile clock pins off the net, the tree builder clocks the
  top's registers, and ``flow/scripts/top_post_cts.tcl`` places a trunk of BUFx12f every 70 um or less: from
  the west end of the spine along its middle to the centre, then symmetric branches to the four columns,
  where one buffer drives the tiles above and below.

``top_cts_trunk_100``
  The same with BUFx16f every 100 um or less.

``top_cts_stock``
  The flow's tree builder alone, with the tiles as macro sinks (it balances them by the insertion delay of
  their views), without the timing repair after the tree.

Figures
-------

::

    top_cts_trunk_70:  [INFO FLW-0954] before balancing: registers 677.1 ps, tile pins 448.1 ps, tile latency 208.3 ps, offset 20.7 ps
                       Error: cts.tcl, 90 key "core_clk" not known in dictionary
    top_cts_trunk_100: [INFO FLW-0954] before balancing: registers 677.0 ps, tile pins 452.0 ps, tile latency 208.3 ps, offset 16.7 ps
                       [INFO FLW-0955] after 1 delay buffers of 19.1 ps: registers 677.1 ps, tile pins 471.1 ps, offset -2.3 ps

The first run stopped in its balancing step, which read the arrival at the tile pins before the timing graph
had been updated after an inserted buffer (fixed: the step now updates timing first). In the second, the
balance came within 2.3 ps, but the timing repair after the tree then worked for more than 20 minutes on
paths into the ``mem_clk`` side (``u_read_beat_fifo`` entries and ``u_axi_master.axi_wdata``, -616 ps in the
flow's view) and was stopped.

Read afterwards on the stock tree, with the functional constraints, those endpoints meet (+613.6 ps from
``axi_rdata[5]``, +386.8 ps on the bounded crossing into ``axi_wdata[28]``). With the flow's constraints,
which leave ``scan_en`` free, the worst path is ``scan_en`` into the SE pin of a ``mem_clk`` flop::

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: u_axi_master.axi_wdata[78]$_DFF_P_ (rising edge-triggered flip-flop clocked by mem_clk)
     470.0 1262.1 ^ input external delay
     8.4 1878.4 ^ u_axi_master.axi_wdata[78]$_DFF_P_/SE (SDFHx1_ASAP7_75t_R)
    1176.5 1176.5   max_delay
     -777.8   slack (VIOLATED)

The bound on every ``core_clk`` to ``mem_clk`` crossing applies to it, and the eight cycles that the flow's
constraints give ``scan_en`` do not, since a path delay bound overrides a multicycle. The input delay also
counts from the mean register arrival (792 ps on this tree). In the functional mode ``scan_en`` is held low
and this path does not exist, and the shift mode times it at 10 ns. The flow's constraints need to take
``scan_en`` out of the crossing bound (not done yet), so that the repair after the tree works on real paths.

The stock tree::

    FLOPS 13017 mean 775.1
    q0    324.8 u_axi_master.axi_wdata[21]$_DFF_P_/CLK       (mem_clk)
    q0.1  755.1 u_request_xbar.g_output[5].word[2]$_DFF_P_/CLK
    max   868.8 u_request_xbar.g_input[4].stage[32]$_DFF_P_/CLK
    u_tile0/core_clk 489.3 ... u_tile6/core_clk 511.7

    core_clk (in)                                  89.9   (BUFx4 driving cell into 30.6 fF)
    wire28914/Y (BUFx10_ASAP7_75t_L)              143.0
    wire28913/Y (BUFx12_ASAP7_75t_L)              182.8
    wire28912/Y (BUFx12f_ASAP7_75t_L)             236.1
    clkbuf_0_core_clk/Y (BUFx12f_ASAP7_75t_L)     274.1
    ...
    u_tile4/core_clk (ccx_tile)                   489.1

Diagnosis
---------

The ``core_clk`` pin sits at the die's south-west corner, which ``u_tile4`` covers, so the nearest site for a
buffer is about 130 um away. The SDC's BUFx4 driving cell then drives 30 fF of wire (90 ps), and the
repeaters up to the spine take another 150 ps before any tree begins. Every branch then crosses up to
265 um of spine. With the tiles clocked 450 to 510 ps after the pin and their own trees adding up to 298 ps,
the flat insertion would reach 750 to 800 ps against the 595 ps cap, and the top's registers (mean 677 to
775 ps) would sit well after the tiles' registers.

Next steps (the first was then run, below):

* a placement strip at least 14 um wide (so that its rows get taps) along the west edge from the corner pin
  up to the spine, to put the first trunk buffer beside the pin;

* the trunk and the upper tree on M6 and M7, with the flow's clock-layer setting, and its estimate on those
  layers;
* the top's registers hung below the trunk's centre rather than on a tree of their own from the pin, and the
  balance made against that;
* ``scan_en`` taken out of the crossing bound in the flow's constraints (above).

West strip
----------

``top_cts_strip`` repeated the trunk run on the placement with the west strip (``top_place_strip``), the
trunk's first buffer beside the corner pin and BUFx16f every 100 um or less (14 buffers)::

    [INFO FLW-0953] core_clk trunk of 14 buffers to the eight tiles
    [INFO FLW-0954] before balancing: registers 628.9 ps, tile pins 423.2 ps, tile latency 204.1 ps, offset 1.6 ps

The registers came 48 ps and the tile pins 25 to 29 ps earlier than without the strip, and the two sides
already balance, but with the tile's own tree (up to 298 ps) the flat insertion is still about 720 ps. The
trunk runs about 630 um from the pin to a tile pin at 0.67 ps/um, against the 0.45 ps/um that the plan's
300 ps allows. The timing repair after the tree then worked on the ``scan_en`` paths above and was stopped.
To see how the time divides, the trunk alone was built on the placed database (``top_place_strip``,
before any tree, so the port still drives every register and the first buffer's arrival means nothing) and
its stages read with clock wires estimated at M5's and at M7's resistance::

                      M5      M7
    clock_trunk_1    632.5   625.0    (4.2, 81.2)
    clock_trunk_2    676.9   662.3    (4.2, 158.2), 77 um further
    clock_trunk_3    726.2   702.6    (96.5, 158.2), 92 um further
    clock_trunk_5    828.6   786.6    (281.1, 158.2), the centre
    u_tile0/core_clk 978.5   918.3

A 77 to 92 um stage of BUFx16f takes 44 to 53 ps on M5 and 37 to 44 ps on M7, about 0.55 and 0.45 ps/um,
and the 400 ps from the first buffer to a tile pin on M5 become 340 ps on M7. With the trunk on M7, stages
of about 110 um and the port driving only the first buffer (about 25 ps), the tile pins would be reached at
about 290 ps, and the flat insertion would meet the cap only if the tile's latest clock pins (the
register-file macros at 298 ps) come about 10 ps earlier. These are estimates; nothing of this is in the
flow yet.

Until then the top has no clock tree in the flow, and ``make ccx_top-cts`` runs the trunk scripts as they
stand.
