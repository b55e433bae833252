Tile: denser grid, leaf clusters and slew margin (run ``tile_grid``)
===================================================================

The tile's first whole sign-off run (``tile_route``, ``tile_route.rst``) left three checks open: IR drop,
clock slew at TT and one net's slew at SS. Its hold at FF (+3.5 ps) was under the 6 ps that the plan keeps.
This run changed the tile's grid and three flow settings together, since each fix was read from that run's
reports, and took the tile from synthesis to GDS and its views again (``make ccx_tile-views``, 6 threads).

Causes read from ``tile_route``
-------------------------------

* IR drop, 8.64 mV (1.37%) at the instruction-cache tag macro, 6.3 mV at the register-file macros, up to
  4.8 mV among the standard cells. The drop map (``ir/VDD.voltage.csv`` of the sign-off run) put the
  macros first: their M4 supply pins met only the one or two core M5 straps (5.4 um pitch) that crossed
  them, and the four macros that are not bank macros had no M5 straps of their own. Among the cells, a
  5.4 um square of current went through each M5 to M6 crossing.
* Clock slew, 69 ps at TT on 36 pins: all on leaf nets behind the request buffer's entry gates, one of
  which spread 11 registers over 23 by 50 um.
* Slew at SS, 0.344 ns on 22 pins of one 62-load repair net, which the placement repair had left at
  about 0.31 ns against the 0.32 ns limit.
* Hold at FF, +3.5 ps after a repair margin of 10 ps.

Changes
-------

* ``flow/scripts/tile_pdn.tcl``: M5 and M6 straps at 2.7 um instead of 5.4 um (the extra M6 straps along
  the port edge coincide with the new pitch and are gone); every macro gets M5 straps at 1.35 um over its
  M4 pins, and M5 to M6 connections in its macro grid.
* ``flow/ccx_tile/config.mk``: ``CTS_CLUSTER_SIZE = 16``, ``CTS_CLUSTER_DIAMETER = 30``,
  ``SLEW_MARGIN = 20``, ``HOLD_SLACK_MARGIN = 14``. A first attempt with a hold margin of 20 ps stopped in
  the repair after the tree at the resizer's buffer limit (RSZ-0060, 4,830 hold buffers); 14 ps ran.

Results
-------

Detailed routing ended with 0 violations (9,924 in the first pass). ``signoff run signoff/ccx_tile.toml``
(signoff 1.6d) on this layout::

    PASS  electrical   13 of 14 items passed       (its pending row had nothing left to hold)
    PASS  clocks       10 of 11 items passed       (the same)
    FAIL  slack        setup/func/SS: -0.005703 ns, tile_rst_n to u_cluster.u_execute.u_ex_gate.u_icg/ENA;
                       1 of 9727 endpoints miss
    OPEN  ir           drop/VDD: 0.73984 % (at most 0.4), 4.66 mV at clkbuf_0_core_clk_regs (54.972, 58.05)
                       drop/VSS: 0.69381 %, 4.37 mV

Figures of that run: hold +6.755 ps at FF (+32.9 ps at SS), setup -5.7 ps at SS, +141.0 ps at TT; clock
slew 41.5 ps, clock skew 48.9 ps, mean clock arrival 232.7 ps at SS (signoff's measure, from the port);
utilization 57.5%, 25,619 placed cells, cell area 3,671.5 um2, 159,362 um of signal wire, power 47.08 mW
(44.13 mW of it in the macros). The flow's own latency file gives 203.0 ps from the tile's clock pin to its
registers on average at SS.

The drop map of this run shows every macro at 1.8 mV or less. 56 of 65,892 instances are over the 2.52 mV
share, all in the two rows right above the bank macros (y 57.78 and 58.05): the macro grid's halo of 1 um
keeps the core's M5 straps out of y 57.12 to 58.12 over each macro's width (checked on the routed
database: no VDD M5 strap over x 25 to 40 at y 57.4 or 58.0, six at y 59.0), so those rows' rails run up to
17 um to a strap. The next grid change is a halo of 0 on the macros' port and far edges, or straps of the
macro grid that reach over the halo; not run yet.

The setup miss is a single path: the reset input, with its 550 ps input budget, through a reset fan-out of
64 loads (BUFx5, BUFx5, BUFx12f) and a NAND2 to the enable of the execute stage's clock gate, which is
clocked 100 ps before the registers. The flow's final report read -0.02 ps on it. An ECO stage (a Vt swap
or a resize on that path, on the routed database) is not written yet.

The views that the top reads were written from this layout (``ccx_tile_slow_latency.txt``: 203.0 ps). The
top's runs in ``top_clock_route.rst`` still used the views of ``tile_route``.
