Top: global route without overflow and the first detailed route (run ``top_route``)
===================================================================================

The top of ``top_budget_route`` (views and GDS of ``tile_budget``, pins apart, no rows in the bottom
channels) was taken on from its clock tree in the same build, three times, each run restarting at the route
stage. The RTL is that of commit dec955a, before the crossbar's clock gates were changed.

The router drops the trunk's rule (``top_budget_route``)
--------------------------------------------------------

With M4 to M7 derated by 15% the extra iterations went down slowly, all in the spine's centre and all one
track over (gcells in the congestion report after 5, 10 and 15 extra iterations: 408, 292, 258). After
iteration 19 the router began taking the trunk's rule off its nets one at a time, each followed by twenty
more iterations::

    [INFO GRT-0102] Start extra iteration 19/20
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_trunk_6_net
    [INFO GRT-0102] Start extra iteration 1/20

The trunk has 16 nets with that rule, at about 40 minutes a round, so the run was stopped. The overflowing
gcells held 16 to 25 tracks with one too many, a deficit of about 5%. ``top_pre_grt.tcl`` now derates
M4 and M6, the horizontal layers above M3, by 10% and keeps 15% on M5 and M7.

Repair at global route (``top_route_repair``)
---------------------------------------------

The global route then ended without overflow after fifteen extra iterations (gcells over: 232 after five,
5 after ten)::

    Total          8975101       2197697           24.49%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1424761 um
    [INFO GRT-0303] Global routing runtime = 00:28:49

On the global route's parasitics the flow's repair found 379 slew violations (748 buffers in 309 nets),
and then setup at -551.3 ps on 514 endpoints, first ``mem_clk``'s read-beat entries behind ``axi_rdata``
and then the request crossbar. It left -193.9 ps on 81 endpoints, all at the request crossbar's input
buffer entry gates (``u_request_xbar.g_input[4].u_buffer.u_fifo.g_entry[3].u_gate.u_icg/ENA``), where
the clock tree stage had read -79.5 ps on placement estimates. Hold then read -106.1 ps on 381
endpoints, scan inputs of the read-beat FIFO. That repair legalizes the whole top after every few
buffers, and took 18 minutes for its first ten, so the run was stopped.

Detailed route (``top_route``)
------------------------------

``top_pre_grt.tcl`` now turns the flow's repair at global route off (``SKIP_INCREMENTAL_REPAIR``). That
skips the slew repair too, so the 379 slew violations above go to the routed top unrepaired. The global
route is the same as above (1,424,761 um).

The detailed router read many more violations than it had on the tile, and took much longer a pass::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 30% with 12596 violations.
        elapsed time = 00:23:35, memory = 15431.80 (MB).
        Completing 50% with 24759 violations.
        elapsed time = 00:39:48, memory = 16429.26 (MB).
        Completing 80% with 31230 violations.
        elapsed time = 01:06:57, memory = 20306.56 (MB).

(8 threads, beside the tile's ECO on 6.) At that rate the first pass alone takes about 85 minutes, and the
tile needed 27 passes. The run was stopped there: its RTL was already superseded by the crossbars' new
clock gates, its slews were unrepaired, and it could not have reached a GDS in the time left. Where the
violations lay was not read.

The new crossbar gates, first placement (``top_xbar_gates``)
------------------------------------------------------------

A top run with the RTL of commit 7779d78 (and the flow of cdb7916) was started from synthesis in a build
of its own, with the views of ``tile_budget``. Synthesis gave 42,455 cells (43,057 before). Global
placement ended much as before (HPWL 933,121,695 against 940,117,272 database units, the same target
density), but the resize step after it found 3,130 slew violations and 10 capacitance violations where
``top_budget_route`` had found 66, and inserted 6,021 buffers where it had inserted 119. The placement
repair then began at -807.0 ps on 1,784 endpoints, where ``top_budget_route``'s began at -60.9 ps on 43::

    0* | ... | -807.010 | -304840.7 | -402050.9 | 1784 | u_router_port.rtr_out_data\[8\]$_SDFF_PN0_/D

The worst path runs from the read pointer of the router port's buffer for tile 4 through 16 gates and buffers, mostly RVT
cells of size 1 and 2 driving 10 to 24 fF at slews of 100 to 240 ps, to ``rtr_out_data[8]``. On the database
of ``top_budget_route`` at the same step that endpoint has +108.5 ps. The change touches that buffer only
in when its entries are written. The path's cells lie between x = 43 and 211 um, while the router port's
registers are placed at x = 14 to 43 um, so the placer has pulled the router port's logic along the spine.
Where the same logic lay in ``top_budget_route``, and why it moved, was not read. The run was still in its placement repair at this
landing.

Not run
-------

The top has no detailed route, GDS, final netlist or sign-off run yet, and the flat timing, flat clock,
flat IR, floorplan-target, scan-shift and four-state checks of the routed top have not run.
