Tile routing, GDS and the first whole sign-off run
==================================================

The tile (THREADS = 4) went from its clock tree through global and detailed routing, fill, the final report
and GDS with ``make ccx_tile-final`` on 8 threads, and then through a whole ``signoff run`` of
``signoff/ccx_tile.toml``. The routing settings are the flow's own, with ``flow/ccx_tile/route.mk`` on top
of the tile's configuration.

First routing: SRAM pins off their tracks
-----------------------------------------

``tile_route_off_track`` stopped in the first pass of detailed routing::

    [WARNING DRT-0419] No routing tracks pass through the center of Term u_bank.u_sram0.u_macro/rd_out[0]
    Failed to find a path between pin u_bank.u_sram1.u_macro/rd_out[3] and source aps:
    [ERROR DRT-0255] Maze Route cannot find path of net u_bank.u_sram1.read_data\[3\] in worker of routeBox ( 63840 15960 ) ( 67830 19950 ).
    Error: detail_route.tcl, 54 DRT-0255

The router warned about 1,001 macro pins, and nine nets at the pins of ``u_sram1`` and the east register-file
macro found no path. The macro placement used ``place_macro -exact``, which put the macros' M4 pins between
M4 tracks: the M4 grid starts at 12 nm with a 48 nm step, and ``rd_out[3]`` of ``u_sram1`` sat at 16.004 um,
0.17 of a track off. ``flow/scripts/tile_macros.tcl`` now lets ``place_macro`` move each macro by less than a
track, and moves a macro that then overhangs the core's north edge down by one track. All 1,294 signal pins of
the eight macros are on their tracks (checked on the floorplan database). The floorplan check now counts a
gap of less than one row between a macro and the core edge as flush, since no row fits there.

The same fault would have hit the top, where the tiles' M5 pins lay on the top's M5 tracks only for the first
column: the tile pitch was 135.054 um, 30 nm over a whole number of 48 nm tracks. The channels are now
9.72 um (180 sites), the tile pitch 134.784 um, and ``flow/scripts/top_floorplan.tcl`` stops on a pitch that
is not a whole number of M5 tracks.

Second routing
--------------

Global routing had no overflow, and no layer above 30% use::

    M2              266742         73846           27.68%             0 /  0 /  0
    M3              361284        105370           29.17%             0 /  0 /  0
    M6              245388         16034            6.53%             0 /  0 /  0
    Total          1470882        271044           18.43%             0 /  0 /  0

Detailed routing reported violations eight times (8,766 after the first pass, mostly M2 end-of-line keep-outs,
then 1,204, 821, 14, 8, 5, 5) and ended with none, in 1 h 32 min on 8 threads::

    [INFO DRT-0199]   Number of violations = 0.

Timing from the flow's extracted SPEF, functional constraints, propagated clock
(``scripts/timing_by_unit.tcl`` with ``TIMING_SPEF``):

=============================  ==============  ==========
figure                         SS              FF
=============================  ==============  ==========
worst setup slack              +2.6 ps         +224.2 ps
worst hold slack               +13.5 ps        +3.5 ps
register latency, range        182 to 298 ps
register latency, mean         204.1 ps        125.2 ps
=============================  ==============  ==========

The latest clock pins are the register-file macros (298 ps), 30 ps after the latest flops.

+----------------------------+-----------+-----------+
| figure                     | placed    | routed    |
+============================+===========+===========+
| instances, without fill    | 23,204    | 27,199    |
+----------------------------+-----------+-----------+
| standard-cell area (um2)   | 3,249.9   | 3,669.5   |
+----------------------------+-----------+-----------+
| utilization (cells and     | 54.2%     | 57.0%     |
| macros over the core)      |           |           |
+----------------------------+-----------+-----------+
| signal wire length (um)    |           | 157,430   |
+----------------------------+-----------+-----------+

Instance counts include the eight macros. The clock tree, hold repair and timing repair added 4,000
instances after placement. At THREADS = 4, the smallest setting, the routed tile is 24% over the planned 22,000
placed instances; the placed tile is 5% over.

Whole sign-off run
------------------

``signoff run signoff/ccx_tile.toml`` (signoff 1.6d) ran every check. Most checks that the pending list still
held open for want of a routed database now passed (gatesim, equiv, rtl, crossings, placement, macros, grid,
routing, antenna, power, drc, lvs, corners, parasitics, slack, sdc, constrained, exceptions), so their rows
are gone. The checks that stayed open:

* structure: two constant outputs and 30 unread inputs had no ``[[allow]]``. They are the top thread bit at
  THREADS = 4, the route bits of requests and returns, and the configuration bits that no tile packet uses.
  Each now has an entry with its reason in ``signoff/ccx_tile.toml``.
* ir: ``drop/VDD: 1.3719 % (at most 0.4), 8.64 mV at u_cluster.u_fetch.u_tag.u_macro (40.555, 116.784)``,
  VSS the same, at 47.1 mW. The worst point is the tag macro at the north edge, which reaches the grid only
  through the core's M5 straps at a 5.4 um pitch. The grid needs denser M5 and M6 over the macros and the
  north edge.
* clocks: ``slew/func/TT: 68.964 ps (at most 60), u_bank.u_request_buffer.g_entry[2].value[24]$_DFF_P_/CLK;
  36 of 4481 pins over``.
* electrical: ``slew/func/SS: 22 pins over; worst _35747_/B 0.3435 ns (at most 0.32)``. All 22 pins are loads
  of one net, ``net3506``, which a BUFx3 (``place3511``) drives into 62 loads.
* record: ``runs/signoff.csv`` had no row for the tile.

Figures of that run: setup slack +2.565 ps, hold slack +3.477 ps, power 47.124 mW, 20,814 synthesized cells,
157,430 um of signal wire. The mutants check drew five survivors, which it lists, and passed its bars.

With the ``[[allow]]`` entries and the pending list brought up to date, the run was repeated with
``--record``, which wrote ``runs/signoff.csv``::

    SIGNOFF OPEN ccx_tile (not signed off): 25 passed; open: ir, clocks, electrical; not applicable: frozen,
    antenna, rebuilt, levels, goals, record

``ccx_tile_signoff.txt`` beside this file holds that run's verdict lines and failing items.

Not yet done: the clock and slew fixes, which need the tree's slew target and a slew margin in the placement
repair (or an ECO stage on the routed database), and the denser grid. The tile's hold at FF (+3.5 ps) is
under the 6 ps that the plan keeps for flat timing.
