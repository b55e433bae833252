Runs
====

Every run that decided something, with its record beside this file. Slack and hold are in ps at
SS (0.63 V, 100 C) unless marked FF, one corner a session, with the functional constraints and
placement parasitics (``scripts/timing_by_unit.tcl``). Clocks are ideal before the tree. Area is
cells, taps and macros; at the top it leaves out the eight tiles (16,106.5 um2 each at 6 threads,
15,465.4 um2 at 4), which utilization and the instance count include. Overflow counts the global
router's overflow, DRC the detailed router's violations.

The timing script takes the corner's Liberty files (the flow's ``SLOW_LIB_FILES`` or
``FAST_LIB_FILES``), the database and the constraints, for example after the tile's clock tree::

    TIMING_LIBS="$SLOW_LIB_FILES" TIMING_ODB=build/ccx_tile/results/asap7/ccx_tile/base/4_cts.odb \
    TIMING_SDC=constraints/ccx_tile.func.sdc TIMING_PROPAGATED=1 FLOW_HOME=/opt/orfs/flow \
      openroad -exit -no_splash scripts/timing_by_unit.tcl

At the top, ``TIMING_SDC`` names ``constraints/ccx_top.func.sdc`` and then
``constraints/ccx_top.tile_latency.sdc``, which clocks the top's registers at the tiles' mean
latency as the flow does.

+--------------------------+-------+----------------+--------+---------+----------+----------+-----+-------------+--------+-----------+
| run                      | level | stage reached  | WNS    | TNS     | worst    | overflow | DRC | area (um2)  | util.  | instances |
|                          |       |                |        |         | hold     |          |     |             |        |           |
+==========================+=======+================+========+=========+==========+==========+=====+=============+========+===========+
| tile_synth_6threads      | tile  | synthesis      |        |         |          |          |     | 7,855.0     |        | 23,063    |
+--------------------------+-------+----------------+--------+---------+----------+----------+-----+-------------+--------+-----------+
| tile_synth_5threads      | tile  | synthesis      |        |         |          |          |     | 7,746.1     |        | 22,123    |
+--------------------------+-------+----------------+--------+---------+----------+----------+-----+-------------+--------+-----------+
| tile_synth_4threads      | tile  | synthesis      |        |         |          |          |     | 7,579.9     |        | 20,822    |
+--------------------------+-------+----------------+--------+---------+----------+----------+-----+-------------+--------+-----------+
| tile_place_6threads      | tile  | placement      | +50.6  | 0       | +18.0    |          |     | 8,375.8     | 53.8%  | 25,346    |
+--------------------------+-------+----------------+--------+---------+----------+----------+-----+-------------+--------+-----------+
| tile_place_4threads      | tile  | placement      | +63.4  | 0       | +16.5    |          |     | 8,083.8     | 54.1%  | 23,166    |
+--------------------------+-------+----------------+--------+---------+----------+----------+-----+-------------+--------+-----------+
| tile_cts_leaf_macros     | tile  | clock tree     | -22.1  | -151.5  | +17.9    |          |     | 8,684.1     | 58.2%  | 29,704    |
+--------------------------+-------+----------------+--------+---------+----------+----------+-----+-------------+--------+-----------+
| tile_cts                 | tile  | clock tree     | +3.8   | 0       | +24.4,   |          |     | 8,495.1     | 56.9%  | 27,099    |
|                          |       |                |        |         | FF +3.9  |          |     |             |        |           |
+--------------------------+-------+----------------+--------+---------+----------+----------+-----+-------------+--------+-----------+
| top_place_first          | top   | placement      | -578.8 | -24,630 | +41.5    |          |     | 8,557.5     | 79.9%  | 56,247    |
+--------------------------+-------+----------------+--------+---------+----------+----------+-----+-------------+--------+-----------+
| top_place_unguided       | top   | placement      | +2.9   | 0       | -11.2    |          |     | 8,234.6     | 79.7%  | 53,224    |
+--------------------------+-------+----------------+--------+---------+----------+----------+-----+-------------+--------+-----------+
| top_place_guided_all     | top   | placement      | -272.4 | -30,987 | -10.3    |          |     | 8,354.4     | 79.8%  | 54,971    |
+--------------------------+-------+----------------+--------+---------+----------+----------+-----+-------------+--------+-----------+
| top_place_guided         | top   | placement      | -329.4 | -56,204 | -10.5    |          |     | 8,928.3     | 80.1%  | 57,194    |
+--------------------------+-------+----------------+--------+---------+----------+----------+-----+-------------+--------+-----------+
| top_place_outputs_only   | top   | global place   |        |         |          |          |     |             |        |           |
|                          |       | (diverged)     |        |         |          |          |     |             |        |           |
+--------------------------+-------+----------------+--------+---------+----------+----------+-----+-------------+--------+-----------+
| top_place_guided_grid    | top   | placement      | -306.6 | -51,280 | -10.5    |          |     |             | 80%    |           |
+--------------------------+-------+----------------+--------+---------+----------+----------+-----+-------------+--------+-----------+
| top_place_free_inputs    | top   | placement      | -449.0 | -18,219 | -14.8    |          |     |             |        |           |
+--------------------------+-------+----------------+--------+---------+----------+----------+-----+-------------+--------+-----------+
| top_place_stalled        | top   | global place   |        |         |          |          |     |             |        |           |
|                          |       | (stopped)      |        |         |          |          |     |             |        |           |
+--------------------------+-------+----------------+--------+---------+----------+----------+-----+-------------+--------+-----------+
| top_place_fixed_regs     | top   | placement      | -501.0 | -46,476 | -5.9     |          |     |             |        |           |
+--------------------------+-------+----------------+--------+---------+----------+----------+-----+-------------+--------+-----------+
| top_place_timing_driven  | top   | placement      | -6.3   | -13.9   | +47.3    |          |     | 8,934.8     | 80%    | 59,469    |
+--------------------------+-------+----------------+--------+---------+----------+----------+-----+-------------+--------+-----------+
| top_place_strip          | top   | placement      | -5.0   | -13.8   | +47.7    |          |     | 9,059.0     | 78%    | 61,956    |
+--------------------------+-------+----------------+--------+---------+----------+----------+-----+-------------+--------+-----------+
| tile_route_off_track     | tile  | detailed route |        |         |          | 0        |     |             |        |           |
|                          |       | (stopped)      |        |         |          |          |     |             |        |           |
+--------------------------+-------+----------------+--------+---------+----------+----------+-----+-------------+--------+-----------+
| tile_route               | tile  | GDS            | +2.6   | 0       | +13.5,   | 0        | 0   | 8,506.5     | 57.0%  | 27,199    |
|                          |       |                |        |         | FF +3.5  |          |     |             |        |           |
+--------------------------+-------+----------------+--------+---------+----------+----------+-----+-------------+--------+-----------+
| top_cts_trunk_70         | top   | clock tree     |        |         |          |          |     |             |        |           |
|                          |       | (stopped)      |        |         |          |          |     |             |        |           |
+--------------------------+-------+----------------+--------+---------+----------+----------+-----+-------------+--------+-----------+
| top_cts_trunk_100        | top   | clock tree     |        |         |          |          |     |             |        |           |
|                          |       | (stopped)      |        |         |          |          |     |             |        |           |
+--------------------------+-------+----------------+--------+---------+----------+----------+-----+-------------+--------+-----------+
| top_cts_stock            | top   | clock tree     |        |         |          |          |     |             |        |           |
|                          |       | (no repair)    |        |         |          |          |     |             |        |           |
+--------------------------+-------+----------------+--------+---------+----------+----------+-----+-------------+--------+-----------+
| top_cts_strip            | top   | clock tree     |        |         |          |          |     |             |        |           |
|                          |       | (stopped)      |        |         |          |          |     |             |        |           |
+--------------------------+-------+----------------+--------+---------+----------+----------+-----+-------------+--------+-----------+
| tile_grid                | tile  | GDS            | -5.7   | -5.7    | +32.9,   | 0        | 0   | 8,508.4     | 57.5%  | 25,619    |
|                          |       |                |        |         | FF +6.8  |          |     |             |        |           |
+--------------------------+-------+----------------+--------+---------+----------+----------+-----+-------------+--------+-----------+
| top_place_scan_bound     | top   | placement      | 0 viol.| 0       |          |          |     |             | 78%    |           |
+--------------------------+-------+----------------+--------+---------+----------+----------+-----+-------------+--------+-----------+
| top_cts_centre           | top   | clock tree     | -51.6  | -2,782  | -93.1    |          |     |             |        |           |
|                          |       |                | (a)    | (a)     | (a)      |          |     |             |        |           |
+--------------------------+-------+----------------+--------+---------+----------+----------+-----+-------------+--------+-----------+
| top_cts_centre_grt       | top   | global route   |        |         |          | 19,000   |     |             |        |           |
|                          |       | (stopped)      |        |         |          |          |     |             |        |           |
+--------------------------+-------+----------------+--------+---------+----------+----------+-----+-------------+--------+-----------+
| top_cts_clones           | top   | clock tree     | -110.9 | -3,426  | -83.5    |          |     |             |        |           |
|                          |       | (stopped)      | (a)    | (a)     | (a)      |          |     |             |        |           |
+--------------------------+-------+----------------+--------+---------+----------+----------+-----+-------------+--------+-----------+
| top_clock_route          | top   | global route   | -110.9 | -3,426  | +5.0     | 7,986    |     |             |        | 77,414    |
|                          |       | (stopped)      | (a)    | (a)     | (a)      | (iter.10)|     |             |        |           |
+--------------------------+-------+----------------+--------+---------+----------+----------+-----+-------------+--------+-----------+
| top_spread_stale         | top   | global route   | -123.4 |         | +5.0 (a) |          |     |             |        |           |
|                          |       | (stopped)      | (a)    |         |          |          |     |             |        |           |
+--------------------------+-------+----------------+--------+---------+----------+----------+-----+-------------+--------+-----------+
| top_spread               | top   | global route   | -164.1 | -2,855  | +5.0     | 28,591   |     |             |        | 66,343    |
|                          |       | (stopped)      |        |         |          | (iter. 5)|     |             |        |           |
+--------------------------+-------+----------------+--------+---------+----------+----------+-----+-------------+--------+-----------+
| top_spread_route         | top   | global route   | -164.1 | -2,855  | +5.0     | 1,031    |     |             |        | 66,343    |
|                          |       | (stopped)      |        |         |          | (iter.15)|     |             |        |           |
+--------------------------+-------+----------------+--------+---------+----------+----------+-----+-------------+--------+-----------+
| top_channels             | top   | clock tree     | -175.9 | -2,943  | +5.0     |          |     |             |        |           |
+--------------------------+-------+----------------+--------+---------+----------+----------+-----+-------------+--------+-----------+
| top_pins_apart           | top   | global route   |        |         |          | 0        |     |             |        |           |
|                          |       | (placement)    |        |         |          |          |     |             |        |           |
+--------------------------+-------+----------------+--------+---------+----------+----------+-----+-------------+--------+-----------+
| tile_budget              | tile  | GDS            | -16.4  | -21.0   | +24.6,   | 0        | 0   |             | 58.2%  |           |
|                          |       |                | (port) |         | FF +1.1  |          |     |             |        |           |
+--------------------------+-------+----------------+--------+---------+----------+----------+-----+-------------+--------+-----------+
| top_budget_route         | top   | global route   | -79.5  | -3,109  | +5.0     | 258      |     |             |        |           |
|                          |       | (stopped)      |        |         |          | (iter.15)|     |             |        |           |
+--------------------------+-------+----------------+--------+---------+----------+----------+-----+-------------+--------+-----------+
| top_route_repair         | top   | global route   | -193.9 | -5,027  | -106.1   | 0        |     |             |        |           |
|                          |       | repair         | (GRT)  | (GRT)   | (GRT)    | (iter.15)|     |             |        |           |
|                          |       | (stopped)      |        |         |          |          |     |             |        |           |
+--------------------------+-------+----------------+--------+---------+----------+----------+-----+-------------+--------+-----------+
| top_route                | top   | detailed route | -79.5  | -3,109  | +5.0     | 0        | (b) |             |        |           |
|                          |       | (stopped)      |        |         |          | (iter.15)|     |             |        |           |
+--------------------------+-------+----------------+--------+---------+----------+----------+-----+-------------+--------+-----------+
| top_xbar_gates           | top   | placement      | -388.5 | -104,282|          |          |     |             |        |           |
|                          |       | (diverged)     | (c)    | (c)     |          |          |     |             |        |           |
+--------------------------+-------+----------------+--------+---------+----------+----------+-----+-------------+--------+-----------+
| tile_eco                 | tile  | ECO route      |        |         |          |          | 470 |             |        |           |
|                          |       | (stopped)      |        |         |          |          | (d) |             |        |           |
+--------------------------+-------+----------------+--------+---------+----------+----------+-----+-------------+--------+-----------+
| top_step_103             | top   | GDS, with      | -88.3  | -5,955  | -50.6,   | 0        | (e) | 9,564       | 78%    | 59,285    |
|                          |       | violations     |        |         | FF -40.9 | (iter. 9)|     |             |        |           |
+--------------------------+-------+----------------+--------+---------+----------+----------+-----+-------------+--------+-----------+
| tile_eco_reroute         | tile  | GDS            | -18.2  | -279.9  | +23.9,   |          | 0   |             |        |           |
|                          |       |                | (port) |         | FF -8.5  |          |     |             |        |           |
+--------------------------+-------+----------------+--------+---------+----------+----------+-----+-------------+--------+-----------+
| tile_eco_skew            | tile  | GDS            | -13.4  | -140.1  | +29.6,   |          | 0   |             | 58.2%  |           |
|                          |       |                | (port) |         | FF +4.6  |          |     |             |        |           |
+--------------------------+-------+----------------+--------+---------+----------+----------+-----+-------------+--------+-----------+
| tile_wide_cts            | tile  | clock tree     | -25.8  | -33.6   | +14.0    |          |     |             | 52.6%  |           |
|                          |       |                | (f)    | (f)     | (f)      |          |     |             | (plac.)|           |
+--------------------------+-------+----------------+--------+---------+----------+----------+-----+-------------+--------+-----------+
| top_column_roots         | top   | clock tree     | +0.2   | 0       | +5.0     |          |     |             |        |           |
+--------------------------+-------+----------------+--------+---------+----------+----------+-----+-------------+--------+-----------+
| top_gate_moves           | top   | clock tree     | -40.4  | -95.7   | +5.0     |          |     |             |        |           |
+--------------------------+-------+----------------+--------+---------+----------+----------+-----+-------------+--------+-----------+
| tile_slvt_route          | tile  | GDS            | -13.2  | -185.5  | +31.7,   |          | 0   | 8,525.3     | 55.9%  |           |
|                          |       |                | (port) |         | FF -2.1  |          |     |             |        |           |
+--------------------------+-------+----------------+--------+---------+----------+----------+-----+-------------+--------+-----------+
| top_wide_place           | top   | clock tree     | +0.5   | 0       | +5.0     |          |     |             | 78%    |           |
+--------------------------+-------+----------------+--------+---------+----------+----------+-----+-------------+--------+-----------+
| top_m2_derate            | top   | global route   |        |         |          | 13,464   |     |             |        |           |
|                          |       | (g)            |        |         |          | (g)      |     |             |        |           |
+--------------------------+-------+----------------+--------+---------+----------+----------+-----+-------------+--------+-----------+
| top_tall_spine           | top   | detailed route | +0.0   | 0       | +5.0     | 0        | (h) |             | 71%    |           |
|                          |       | (first pass)   | (GRT)  | (GRT)   | (CTS)    |          |     |             |        |           |
+--------------------------+-------+----------------+--------+---------+----------+----------+-----+-------------+--------+-----------+
| tile_eco_leaf            | tile  | GDS            | -10.5  | -23.7   | +43.0,   |          | 0   | 8,689.5     | 56.9%  | 27,353    |
|                          |       |                | (port) |         | FF -5.5  |          |     |             |        |           |
+--------------------------+-------+----------------+--------+---------+----------+----------+-----+-------------+--------+-----------+
| top_pad_v7               | top   | detailed route | +0.3   | 0       | +5.0     | 0        | (i) |             |        |           |
|                          |       | (second pass)  | (GRT)  | (GRT)   | (CTS)    |          |     |             |        |           |
+--------------------------+-------+----------------+--------+---------+----------+----------+-----+-------------+--------+-----------+
| tile_eco_round2          | tile  | ECO route      | +5.8   |         | +47.2,   |          | 122 |             |        |           |
|                          |       | (stopped)      | (est.) |         | FF +20.0 |          |     |             |        |           |
+--------------------------+-------+----------------+--------+---------+----------+----------+-----+-------------+--------+-----------+
| tile_eco_hold10          | tile  | GDS, signed    | +5.2   | 0       | +31.6,   |          | 0   | 8,540.2     | 56.0%  | 25,890    |
|                          |       | off            | (port) |         | FF +8.2  |          |     |             |        |           |
+--------------------------+-------+----------------+--------+---------+----------+----------+-----+-------------+--------+-----------+
| top_m5_half_route        | top   | detailed route | +0.4   | 0       | +5.0     | 0        | (j) |             |        |           |
|                          |       | (stalled)      | (GRT)  | (GRT)   | (CTS)    |          |     |             |        |           |
+--------------------------+-------+----------------+--------+---------+----------+----------+-----+-------------+--------+-----------+
| top_m5_cut               | top   | detailed route | +0.4   | 0       | +5.0     | 0        | 0   |             |        |           |
|                          |       | (ECO stopped)  | (GRT)  | (GRT)   | (CTS)    |          | (k) |             |        |           |
+--------------------------+-------+----------------+--------+---------+----------+----------+-----+-------------+--------+-----------+
| top_m5_cut_noeco         | top   | GDS, sign-off  | -42.6  | -1,770  | FF +1.4  |          | 0   |             |        |           |
|                          |       | without ECO    |        |         |          |          | (k) |             |        |           |
+--------------------------+-------+----------------+--------+---------+----------+----------+-----+-------------+--------+-----------+
| top_m5_cut_eco           | top   | GDS, sign-off  | -4.2   | -7.4    | +2.9     |          | 0   | 9,713.7     |        |           |
|                          |       | (first ECO)    |        |         |          |          | (l) |             |        |           |
+--------------------------+-------+----------------+--------+---------+----------+----------+-----+-------------+--------+-----------+
| top_eco_slew             | top   | GDS, sign-off  | -11.6  | -93.7   | -7.8     |          | 0   | 9,808.5     |        |           |
|                          |       | (second ECO)   |        |         |          |          | (l) |             |        |           |
+--------------------------+-------+----------------+--------+---------+----------+----------+-----+-------------+--------+-----------+
| top_eco_round3           | top   | GDS, sign-off  | -55.9  | -1,123  | passes   |          | 0   | 9,848.7     |        |           |
|                          |       | (third ECO)    |        |         |          |          | (l) |             |        |           |
+--------------------------+-------+----------------+--------+---------+----------+----------+-----+-------------+--------+-----------+
| top_eco_port_chains      | top   | GDS, sign-off  | +3.0   | 0       | passes   |          | 0   | 9,853.1     |        |           |
|                          |       | (fourth ECO)   |        |         |          |          | (m) |             |        |           |
+--------------------------+-------+----------------+--------+---------+----------+----------+-----+-------------+--------+-----------+
| top_eco_round5           | top   | GDS, sign-off  | +1.9   | 0       | passes   |          | 0   | 9,866.2     |        |           |
|                          |       | (fifth ECO)    |        |         |          |          | (m) |             |        |           |
+--------------------------+-------+----------------+--------+---------+----------+----------+-----+-------------+--------+-----------+
| top_drc_round5           | top   | drc check on   |        |         |          |          | 4   |             |        |           |
|                          |       | fifth ECO GDS  |        |         |          |          | (n) |             |        |           |
+--------------------------+-------+----------------+--------+---------+----------+----------+-----+-------------+--------+-----------+
| top_clock_eco            | top   | GDS, partial   | -8.1   |         | +1.3     |          | 0   | 9,866.3     |        |           |
|                          |       | sign-off (n)   |        |         |          |          | (n) |             |        |           |
+--------------------------+-------+----------------+--------+---------+----------+----------+-----+-------------+--------+-----------+
| top_eco_round6_chains    | top   | GDS, sign-off  | -13.7  | -80.0   | FF -3.6  |          | 0   | 9,909.0     |        |           |
|                          |       | (not kept)     |        |         |          |          | (o) |             |        |           |
+--------------------------+-------+----------------+--------+---------+----------+----------+-----+-------------+--------+-----------+
| top_trunk_reroute        | top   | detailed route |        |         |          |          |     |             |        |           |
|                          |       | stopped (o)    |        |         |          |          |     |             |        |           |
+--------------------------+-------+----------------+--------+---------+----------+----------+-----+-------------+--------+-----------+
| top_eco_round6           | top   | GDS, sign-off  | +2.1   | 0       | passes   |          | 0   | 9,866.2     |        |           |
|                          |       | (sixth ECO)    |        |         |          |          | (o) |             |        |           |
+--------------------------+-------+----------------+--------+---------+----------+----------+-----+-------------+--------+-----------+
| top_drc_round6           | top   | drc check on   |        |         |          |          | 0   |             |        |           |
|                          |       | sixth ECO GDS  |        |         |          |          | (o) |             |        |           |
+--------------------------+-------+----------------+--------+---------+----------+----------+-----+-------------+--------+-----------+
| tile_held_events         | tile  | GDS, signed    | +3.3   | 0       | +35.3,   |          | 0   | 8,516.4     | 55.8%  | 25,502    |
|                          |       | (q)            |        |         | FF +6.1  |          |     |             |        |           |
+--------------------------+-------+----------------+--------+---------+----------+----------+-----+-------------+--------+-----------+
| top_held_events          | top   | GDS, sign-off  | +3.0   | 0       | FF +9.2  |          | 0   | 9,885.9     |        |           |
|                          |       | (sixth ECO)    |        |         |          |          |     |             |        |           |
|                          |       | (q)            |        |         |          |          |     |             |        |           |
+--------------------------+-------+----------------+--------+---------+----------+----------+-----+-------------+--------+-----------+
| top_eco_round7           | top   | GDS, sign-off  | +9.6   | 0       | FF +5.5  |          | 0   | 9,903.0     |        |           |
|                          |       | (eighth ECO)   |        |         |          |          |     |             |        |           |
|                          |       | (r)            |        |         |          |          |     |             |        |           |
+--------------------------+-------+----------------+--------+---------+----------+----------+-----+-------------+--------+-----------+
| top_cts_rework           | top   | global route,  | -29.5  | -2,877  |          | 0        |     |             |        |           |
|                          |       | study (p)      |        |         |          |          |     |             |        |           |
+--------------------------+-------+----------------+--------+---------+----------+----------+-----+-------------+--------+-----------+

Records: ``threads.rst`` (the choice of THREADS), ``tile_place_6threads.rst``,
``tile_4threads.rst`` (placement and clock tree), ``top_place.rst`` (the four top placements),
``top_place_spine.rst`` (the loops inside the spine and the register groups on fixed sites),
``tile_route.rst`` (routing, GDS and the first whole sign-off run of the tile), ``top_cts_trial.rst``
(the first trials of the top's clock tree), ``tile_grid.rst`` (the tile's denser grid and its second
whole sign-off run), ``tile_budget.rst`` (the crossbar outputs' budgets, the macro halo and the third
whole sign-off run), ``top_clock_route.rst`` (the top's trunk in the flow, clock-gate clones, hold after
the tree and the global router's M7 capacity), ``top_spread_route.rst`` (the spread placement, chains
by clock leaf, the tiles' clock latency in the flow after the tree, and the top's global route),
``top_route.rst`` (the global route without overflow, the repair after it, the diverged placement and
the top's detailed routes), ``tile_eco.rst`` (the ECO on the routed tile and its fourth whole sign-off
run), ``clock_insertion.rst`` (where the flat insertion goes, and SLVT clock cells as a what-if; the runs ``tile_wide_cts`` and ``top_column_roots`` of the flow's SLVT clock cells, column roots and wider outline). ``top_spine.rst`` (the wider die, the spine's height and the trunk's rule: ``top_wide_place``, ``top_m2_derate``, ``top_tall_spine``), ``top_ir.rst`` (the top's own IR analysis and the grid study on the taller spine: ``top_ir_step_103``, ``top_grid_study``), ``tile_slvt_route.rst`` (the tile of the present flow routed, its ECO and its fifth whole sign-off run). ``tile_eco_rounds.rst`` (the tile's ECO with its gate move, far sinks and second round: ``tile_eco_leaf``, ``tile_eco_round2``, ``tile_eco_hold10``). ``top_spine.rst`` also holds ``top_pad_v7`` (padded cells, a sparser router port and the new grid), and ``top_ir.rst`` the IR analyses after the tree (``top_grid_cts``, ``top_pad_v7_ir``, ``top_m5_half``). ``top_eco_slew.rst`` holds the top's ECO rounds on that route (``top_m5_cut_eco``, ``top_eco_slew``, ``top_eco_round3``). ``top_m5_cut.rst`` holds the top routed without violations, its ECO stage and the sign-off of its route without the ECO (``top_m5_cut``, ``top_m5_cut_noeco``), and ``mutant_proofs.rst`` the proofs of the surviving mutants. ``top_eco_port_chains.rst`` holds the top's fourth and fifth ECO rounds (``top_eco_port_chains``, ``top_eco_round5``), ``top_clock_eco.rst`` the top's drc check and the clock round that was not kept (``top_drc_round5``, ``top_clock_eco``), ``top_eco_round6.rst`` the top's sixth ECO round and the two tried before it (``top_eco_round6_chains``, ``top_trunk_reroute``, ``top_eco_round6``, ``top_drc_round6``), ``top_cts_rework.rst`` the study of the top's clock tree built again (``top_cts_rework``, with its changes in ``top_cts_rework.diff``), ``ir_early_top.rst`` the early top-grid IR run on the present floorplan (``ir_early_top_m5_cut``), ``held_events.rst`` the start rule and the rebuild with it (``tile_held_events``, ``top_held_events``), ``scan_check.rst`` the floorplan check on a tile without chains, ``handoff_trials.rst`` the hand-off SDC and its check tried on the tile and the top's clock tree, and ``handoff_derate.rst`` the views moved onto sign-off's figures and checked on the finished tile (``handoff_derate``), and ``top_eco_round7.rst`` the top's seventh and eighth ECO rounds, timed through the tile's derated views, with their sign-off, flat checks and hand-off (``top_eco_round7``). The overflow of ``top_budget_route`` counts gcells one track over in the congestion report. Figures
marked (GRT) are the flow's own, on the global route's parasitics; ``top_route`` skips that repair and
carries the clock tree stage's figures into routing. (b) 31,230 violations 80% of the way through the
detailed router's first pass, when it was stopped. (c) After the placement repair, whose global placement had
diverged (``top_route.rst``). (d) In the router's third pass, when it stopped on DRT-1231
(``tile_eco.rst``). (e) 44,542 violations after the detailed router's first pass, 10,578 after its second and 9,945
after its third, where it was told to stop (3 h 1 min on 8 threads); the timing figures of that row are
sign-off's at SS and FF on the routed top with those violations (``top_route.rst``). Figures
marked (a) were read by the flow with the tiles' clock pins at an ideal 0 ps (``top_spread_route.rst``). (f) The flow's repair after the tree, with its 10 ps setup margin included, on the four output ports that miss; the ECO's skew step is meant for them. The tile's DRC column counts the router's violations; the
sign-off run's DRC check passed. Its area is standard cells and macros. (g) Tracks over after five extra
iterations of the global route with M2 and M3 derated to 0.6 and 0.45, in 9,750 gcells, leaving out the
trunk's nets (``top_spine.rst``). (h) 32,944 violations after the detailed router's first pass (1 h 16 min on
7 threads) and 6,643 after its second, with the tile's clock-tree views (``top_spine.rst``). (i) 30,204 violations after the detailed router's first pass (1 h 22 min on 7 threads) and 5,772 after its second, with the routed tile's views of ``tile_slvt_route`` (``top_spine.rst``). The figures of ``tile_eco_round2`` (est.) are its ECO's own estimate after its repair, on the extraction of ``tile_eco_leaf``'s route; its detailed route was stopped in its eighth pass at 122 violations (``tile_eco_rounds.rst``). ``tile_eco_hold10`` is the first tile run with SIGNOFF PASS (``tile_eco_rounds.rst``). (j) See ``top_spine.rst``, section ``top_m5_half_route``. (k) See ``top_m5_cut.rst``: the spine's M5 VSS straps cut back from the upper tiles, 0 violations after 8 passes; the ECO's whole reroute was killed for want of memory, and ``top_m5_cut_noeco`` is the finishing stage run by hand on the route without it, signed off without drc. (l) See ``top_eco_slew.rst``: the first ECO round to its end (``top_m5_cut_eco``, signed off from a work tree of commit 6934a99) and the second round for slew (``top_eco_slew``, commit d567754's flow; 11 data-slew and 3 clock-slew misses left) and the third round (``top_eco_round3``, hold and clock slew closed, setup lost on the memory port's inputs), each signed off without drc; area is signoff's cell area of the top. (m) See ``top_eco_port_chains.rst``: the fourth round builds the memory port's chains again from the row nearest each pin (``top_eco_port_chains``: setup passes, 4 data-slew misses left) and the fifth runs it again with a lower threshold (``top_eco_round5``: 1 data-slew miss left, 0.324 ns), each signed off without drc; flat timing misses by 4.8 and 6.4 ps on tile-to-crossbar paths. (n) See ``top_clock_eco.rst``: signoff's drc check on ``top_eco_round5``'s GDS (4 markers of rule/M6.W.3 and rule/M7.W.3 at the trunk's jogs; the DRC column counts markers there and router violations elsewhere), and a sixth ECO round on the clock tree, routed to 0 violations and not kept (its sign-off stopped after the slack figures; flat skew 144.9 ps and flat setup -8.1 ps). (o) See ``top_eco_round6.rst``: ``top_eco_round6_chains`` rebuilt 201 memory-port chains with the trunk's rule off and routed every net again (TNS is signoff's total over the 15 missing endpoints; not kept); ``top_trunk_reroute`` routed the trunk's 15 nets alone and stopped with DRT-1231; ``top_eco_round6`` draws the trunk's wires at the layers' own width without routing, signed off without drc, and ``top_drc_round6`` is signoff's drc check on its GDS. (p) See ``top_cts_rework.rst``: trial 8 of the study, WNS and TNS after the global route's repair on its estimates, in a work tree of its own; not in the flow. (q) See ``held_events.rst``: the tile and the top rebuilt from an empty build folder with the RTL in which a start waits for the thread's last event (``make ccx_tile-views NUM_CORES=8``, then ``make ccx_top-views NUM_CORES=11``); the top's detailed route left 0 violations (1 h 10 min on 11 threads; global route without overflow, -41.6 ps on the flow's estimates), and its first ECO round, run at 14 threads, left 0 violations too; its second round, mended after a placement-check stop (a FIRM register sized up over a tie cell), and rounds 3 to 6 left 0 violations each (14 threads); the top's row gives signoff's figures of the finished top, signed off without drc (SIGNOFF FAIL: clocks, 2 clock pins at TT; IR 2.06% and electrical, 4 pins at 0.3308 ns, open; flat timing -47.0 ps and flat skew 150.8 ps). (r) See ``top_eco_round7.rst``: ``top_held_events``' top taken on by a seventh ECO round timed through the tile's derated views (every net routed again, 0 violations, 1 h 7 min of detailed routing on 14 threads) and an eighth that swaps one driver's threshold and reworks the grid's M8 and M9 without a route; the row gives signoff's figures at SS and FF (SIGNOFF PARTIAL: 25 checks pass, electrical open on 2 pins at 0.3207 ns; drc passes in a run of its own; flat timing +5.4 ps, flat skew 135.8 ps).
