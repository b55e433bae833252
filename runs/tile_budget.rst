Tile: crossbar output budgets, macro halo and setup margin (run ``tile_budget``)
================================================================================

The tile was taken from synthesis to GDS and its views again (``make ccx_tile-views``, 6 threads) with
three changes, each read from an earlier report, and then had its third whole sign-off run
(``signoff run signoff/ccx_tile.toml --record``, signoff 1.6d). The top's runs of
``top_spread_route.rst`` read the views of ``tile_grid``, not these.

Changes
-------

* ``constraints/ccx_tile.func.sdc``: the output delay of ``rq_out_valid``, ``rq_out_data``,
  ``rt_out_valid`` and ``rt_out_data`` is 960 ps instead of 630 ps, which leaves 181.5 ps inside the tile
  for the flop, the wire to the edge and the port buffer. The top bypasses an empty crossbar input buffer
  straight into arbitration and a clock-gate enable, and with ``tile_grid``'s views it missed setup by
  164 ps there (``top_spread``). The credits keep 630 ps.
* ``flow/scripts/tile_pdn.tcl``: the macro grid's halo is 0.5 um above and below each macro instead of
  1 um, so the core's M5 straps reach the two rows right above the bank macros, where ``tile_grid``'s worst
  drop was.
* ``flow/ccx_tile/config.mk``: ``SETUP_SLACK_MARGIN = 10``, since the flow's final report had read
  -0.02 ps on ``tile_grid``'s reset path where sign-off read -5.7 ps.

Results
-------

Detailed routing ended with 0 violations. Sign-off::

    OPEN  slack   output_setup/func/SS: -0.016434 ns, rq_out_valid; 5 of 253 endpoints miss, by 0.02104 ns in all
    OPEN  ir      drop/VDD: 0.36413 % (at most 0.4), 2.29 mV at macro_clock_buffer_7 (113.994, 120.69)
                  drop/VSS: 0.40492 % (at most 0.4), 2.55 mV at macro_clock_buffer_7 (113.994, 120.96)
    SIGNOFF OPEN ccx_tile (not signed off): 26 passed; open: ir, slack

=======================================  ==================  ==================
figure                                   ``tile_grid``       ``tile_budget``
=======================================  ==================  ==================
setup at SS, worst                       -5.7 ps (reset to   -16.4 ps (``rq_out_valid``
                                         a clock gate)       against its new budget)
hold at FF                               +6.755 ps           +1.136 ps
IR drop VDD / VSS                        0.74% / 0.69%       0.364% / 0.405%
clock skew, mean arrival at SS           48.9 ps, 232.7 ps   60.9 ps, 239.8 ps
clock slew                               41.5 ps             49.0 ps
utilization                              57.5%               58.2%
cell area                                3,671.5 um2         3,772.7 um2
signal wire                              159,362 um          172,002 um
power                                    47.08 mW            47.14 mW
=======================================  ==================  ==================

``rq_out_data[34]`` now leaves the tile 354.6 ps after its clock pin at SS with the lightest load of the
view's table, against 464.9 ps in ``tile_grid``; ``rq_out_valid`` 402.1 ps against 459.5 ps. Internal
setup, and the reset path of ``tile_grid``, now pass. The worst VDD and VSS points are one macro clock
buffer near the port edge, no longer the rows over the bank macros.

Weaknesses
----------

* The worst hold at FF is +1.1 ps, from ``lf_fill_id[0]`` (an input with a minimum delay of 0) into the
  bank's fill queue, under the 6 ps that the plan keeps for flat timing (review item R17). ``tile_grid`` had
  +6.755 ps. The repair after the tree reached its 14 ps margin in the flow's view with 4,830 hold
  buffers (2,871 in ``tile_route``), so the flow's and sign-off's views of this path differ by about 13 ps;
  the path has not been read in both yet.
* Five outputs miss their new budget by up to 16.4 ps, so the top gets about that much less than the
  budget promises on the request crossbar's arbitration paths.
* The VSS drop is 0.005 points over the tile's share.
