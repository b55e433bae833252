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
-------------------------------------------------------------

A top run with the RTL of commit 7779d78 (and the flow of cdb7916) was started from synthesis in a build
of its own, with the views of ``tile_budget``. Synthesis gave 42,455 cells (43,057 before). The resize
step after global placement found 3,130 slew violations and 10 capacitance violations where
``top_budget_route`` had found 66, and inserted 6,021 buffers where it had inserted 119. The placement
repair then began at -807.0 ps on 1,784 endpoints, where ``top_budget_route``'s began at -60.9 ps on 43::

    0* | ... | -807.010 | -304840.7 | -402050.9 | 1784 | u_router_port.rtr_out_data\[8\]$_SDFF_PN0_/D

and ended at -388.5 ps on 1,203 endpoints, with -139.7 ps of hold left (``3_6_place_repair_timing.log``).
The worst path runs from the read pointer of the router port's buffer for tile 4 through 16 gates and
buffers, mostly RVT cells of size 1 and 2 driving 10 to 24 fF at slews of 100 to 240 ps, to
``rtr_out_data[8]``. Its cells lie between x = 43 and 211 um, while the router port's registers are
placed at x = 14 to 43 um.

Cause, read from the global placer's log (``3_3_place_gp.log`` of both runs): the global placement
diverged. Both runs follow each other to the second timing-driven reweight at overflow 0.19 (HPWL
933,121,695 database units here, 940,117,272 before). From there ``top_budget_route``'s HPWL rose by
about 2% to 967,434,500 at overflow 0.0999, while this run's rose from 942,760,900 at iteration 350
to 2,010,458,000 at iteration 395 (+10%, +31%, +22%, +15% in successive tens of iterations) as
the overflow kept falling, so the placer's own divergence check, which looks at the overflow, did not
fire. A mean position per group of the spine showed the result: every crossbar input group moved east
by up to 120 um and spread over up to 480 um, where before each kept within about 40 to 100 um of its
tile.

Two placements were then run from the same database (``3_2_place_iop.odb``) with one change each, as the
global-placement step alone (4 threads, build ``/var/cache/ccx-scratch``):

* Without the second timing-driven reweight (``-timing_driven_net_reweight_overflow 64``): the placer
  detected divergence itself at iteration 360 (GPL-0323) and went back to its snapshot at overflow 0.250,
  which leaves a quarter of the spreading to legalization.
* With the step bounded at 1.03 in place of the stock 1.05 (``MAX_PLACE_STEP_COEF``): 674 iterations,
  overflow 0.0993 and HPWL 939,218,800 at the end, the crossbar input groups' means within 60 um of
  ``top_budget_route``'s and their spans no wider than 260 um; the line-fill miss buffers lie further
  east (up to 160 um).

The top's configuration now bounds the step at 1.03 (commit 6a99c0c), and the top was started again
from synthesis with it (run ``top_step_103``, below).

The top with the step bounded (``top_step_103``)
------------------------------------------------

The top was run again from synthesis at commit 6a99c0c, in the same build as ``top_xbar_gates``, with the
views of ``tile_budget`` and 8 threads (``make build/ccx_top/route.done NUM_CORES=8``). Global placement
took 674 iterations and ended at overflow 0.0993. The resize step then found 22 slew violations (66 in
``top_budget_route``, 3,130 in ``top_xbar_gates``), and the placement repair began at -35.5 ps on 11
endpoints, all in the request crossbar's input buffer for tile 4, and ended at +6.4 ps with none left
(``3_6_place_repair_timing.log``; the flow's metrics after the hold repair that follows count 4 setup
endpoints). Placement: 59,285 instances, 9,014 um2 of standard cells, 78% utilization with the tiles.

After the tree the flow's repair (``top_post_cts.tcl``) began at -565.2 ps on 703 endpoints, the worst at
a line-fill word-gate clone's enable and the rest mostly at the crossbar input buffers' count and
write-select registers, and ended at +0.3 ps with none left; hold ended at +5.0 ps after 688 buffers
(``4_1_cts.log``). The trunk and the register tree read::

    tree built: registers 561.2 ps (root 244.4 ps), tile pins 370.5 ps, tile latency 210.8 ps, offset -20.2 ps
    leaves balanced: registers 586.4 ps (root 269.8 ps), tile pins 370.5 ps, tile latency 210.8 ps, offset 5.1 ps

On the project's timing script (``scripts/timing_by_unit.tcl``, placement estimates with clock wires at
M5's values, functional constraints) the tree stage's database reads -1.25 ps of setup on 4 endpoints and
+8.5 ps of hold at SS.

The first global route stopped in the top's own repair hook: run inside one incremental session of the
global router, the setup repair's first legalization ended the stage with::

    [ERROR DRT-9419] Inst hold25639 not found in insts_set_
    [WARNING EST-0165] Exception during parasitic update: DRT-9419.

The hook now runs each repair with the router idle and only the legalization after it in an incremental
session, as the flow's own repair does (``flow/scripts/top_post_grt.tcl``, commit 33f0da4; the run's
branch ``top-pass1`` is 6a99c0c with that one change, 372254a). The global route then took 12 minutes
after 7 of pin access, with no overflow after 9 extra iterations (1,369,308 um), and the hook 20 minutes:
repair_design fixed 289 slew and 11 capacitance violations (585 buffers), and the setup repair went from
-219.6 ps on 175 endpoints, the worst at the read-beat FIFO's entries, to +0.1 ps with none left. Hold is
not repaired before detailed routing in this run.

The read-beat FIFO's worst path runs from ``axi_rdata[5]`` at the south edge to an entry register in the
spine, with 264.6 ps of wire at 799 ps of slew between two buffers on the placement estimate: the memory
port's pins spread 90 um either side of the central channel, the wires cross the bottom row of tiles, on
which no buffer can stand, and the FIFO's 4 entries spread over about 300 um of the spine.

The detailed router (8 threads) took 9 minutes for its pin access and 78 minutes for its first
pass, which left 44,542 violations, mostly on M2 to M4 (``5_2_route.log``)::

    Viol/Layer     M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short           0   4657    263   1192     34   2389     57    333     43    651     11      7
    eolKeepOut      0   9105      0   1821      0   3292      0    282      0     55      0      3
    Recheck        31   4351      0   3233      0   1321      0    615      0    171      0     15

Its second pass took 99 minutes and left 10,578 violations, and the run was stopped there. The next session
started the detailed router again from the saved global route (``5_1_grt.odb``), with
``DETAILED_ROUTE_END_ITERATION=2`` so that it writes its database after three passes, however many
violations are left. The passes repeated exactly (44,542 and 10,578), and the third left 9,945; with pin
access the router took 3 h 1 min on 8 threads and 22.6 GB. The finishing stage then wrote the GDS with the
tiles of ``tile_budget`` merged in.

Where the violations are
------------------------

The router's report (``5_route_drc.rpt``) binned by 10 um places them along the spine's middle rows, from
about x = 150 to 400 um, where the crossbars' input buffers and arbiters gather, and in the router port's
register block at the west end::

    by layer:   M2 3,565   M3 2,367   M4 2,702   M1 549   V3 311   M5 194   V4 145   others 112
    by kind:    end-of-line keep-out 4,112   metal spacing 2,094   short 1,369   end-of-line spacing 977
    worst bins: (20-30, 150-160) 283   (20-30, 160-170) 268   (240-250, 180-190) 229   (30-40, 150-160) 193

The router port's 1,032 flip-flops were placed solid on 43 rows 32 um wide (10 um bins at 92 to 100% of
their area), and those bins hold about 1,500 of the violations (15%). The flow now places every register group
of the top at half the sites of its rows, and the router port's over 54 um. The rest lie where global placement
packs the crossbar logic. A run with two sites of padding on every cell in global placement (and one in
detailed placement) diverged: after 2,490 iterations the overflow was still 0.90 and the wire length 18
million um, against 680 iterations and 0.94 million without it, so that run was stopped and padding is not in
the flow.

Sign-off of the routed top
--------------------------

``signoff run signoff/ccx_top.toml --record`` with every check but ``drc``, which ran alone. The deck split the
top's GDS into 352 windows and had finished 70 of them after 1 h 26 min with 2 jobs, so that run was stopped
without a verdict: at that rate it needs about 7 hours. Every check that
reads a routed database ran for the first time at the top:

+----------------+---------------------------------------------------------------------------------------+
| check          | result on ``top_step_103``                                                            |
+================+=======================================================================================+
| passed         | lock, design, bench, coverage, mutants, size, goals, and on the final netlist and     |
|                | layout gatesim, equiv, rtl, placement, macros, grid, corners, parasitics, sdc,        |
|                | constrained and exceptions                                                            |
+----------------+---------------------------------------------------------------------------------------+
| structure,     | 11 constant outputs (the 32-byte-aligned AXI address bits and the event kind's top    |
| crossings      | bit), 2 unread response bits, and 2,082 crossings without an entry: the writeback     |
|                | words captured on mem_clk, the scan inputs seen through the tile's view in functional |
|                | mode, and the merged top bit of the write-response FIFO's pointers. Each is now       |
|                | listed with its reason, and both checks pass on this netlist                          |
+----------------+---------------------------------------------------------------------------------------+
| routing        | the router's violations, read again by sign-off's checker                             |
+----------------+---------------------------------------------------------------------------------------+
| lvs            | 652 shorts, from the router's violations                                              |
+----------------+---------------------------------------------------------------------------------------+
| slack          | setup -88.3 ps at SS on 249 of 28,117 endpoints (u_tile4/rt_out_data[42] to the       |
|                | return crossbar's input-buffer credit for tile 4); hold -50.6 ps at SS, -40.9 ps at   |
|                | FF on 176 endpoints. The top's hold ECO did not run (the branch has no ECO stage)     |
+----------------+---------------------------------------------------------------------------------------+
| clocks,        | clock slew up to 118.2 ps at TT on 152 pins, data slew up to 1.515 ns at SS on 460    |
| electrical     | pins, on nets that the router left shorted or open                                    |
+----------------+---------------------------------------------------------------------------------------+
| power, ir      | stopped: the locked limits give the SRAMs' powers under the top's ``[power]``, and    |
|                | the SRAMs are macros of the tile, not of the top's layout                             |
+----------------+---------------------------------------------------------------------------------------+
| levels         | the tile's GDS of ``tile_budget`` has no whole run of its own that judged it          |
+----------------+---------------------------------------------------------------------------------------+

So the top's drop at its bumps is still unread. The flow's own final report, which feeds the grid over the
whole length of its M9 straps, read 1.17% on VDD and 1.18% on VSS at the flow's default activity.
``signoff/ccx_top.toml`` now includes ``signoff/ccx_top.bumps.toml``, the feed points under the bumps that
``scripts/bump_sources.tcl`` writes from the grid, so that the check reads the planned feed once it can run.

The project's own scripts
-------------------------

Run in the branch's build (``make flat-timing flat-clock floorplan-targets scan-shift-sim four-state-sim``),
with the top of this run and the tiles of ``tile_budget``:

+---------------------+------------------------------------------------------------------------------------+
| script              | result                                                                             |
+=====================+====================================================================================+
| flat timing         | SS func: setup -98.3 ps (287 endpoints), hold -50.6 ps; FF func: hold -40.9 ps     |
|                     | (218 endpoints, all top registers); shift: setup met, hold -50.6 ps at SS          |
+---------------------+------------------------------------------------------------------------------------+
| flat clock          | core_clk 629.4 to 812.9 ps, skew 183.5 ps (cap 595, 100): tiles 629 to 722 ps,     |
|                     | top registers 644 to 813 ps, the latest the return crossbar's outputs for tile 2   |
+---------------------+------------------------------------------------------------------------------------+
| floorplan targets   | utilization 58.2% and outline 1.73 to 1 fail; channels and SLVT share pass         |
+---------------------+------------------------------------------------------------------------------------+
| scan shift          | passes: 36 top chains and 4 in each tile, from zeros, ones and random data         |
+---------------------+------------------------------------------------------------------------------------+
| four-state          | passes: no control output unknown in 600 core_clk and 374 mem_clk cycles           |
+---------------------+------------------------------------------------------------------------------------+

Flat IR did not run, since the top's drop map does not exist. The flat clock figures are the routed
counterpart of the estimates in ``clock_insertion.rst``: the tiles' earliest sinks at 629 ps put the routed
trunk at about 433 ps to the tile pins, which is the M5 estimate (435 ps) and about 60 ps over the tree
stage's own balancing figure (370.5 ps).

Not run
-------

The top's ECO stage, since the run's branch predates it, and so hold was not repaired on the extraction. The
top's power and IR checks (stopped, above). A detailed route of the top that converges: the flow's spread
register groups and its other changes since (``clock_insertion.rst``) have been run only to the clock tree.
