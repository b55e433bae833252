Top placement: loops inside the spine and register groups on fixed sites
========================================================================

The guided placements of ``top_place.rst`` missed by 307 ps because single-cycle loops crossed the spine
twice. These four runs took the fixes one by one. Timing is one SS corner with ideal clocks in the top,
the functional constraints, scan flops, clock gates, 5% OCV and 35 ps of setup uncertainty, from
``scripts/timing_by_unit.tcl`` on the placed database, with the tiles' views written after the tile's
clock tree. Every run uses the 4-thread tile.

Runs
----

``top_place_free_inputs``
  RTL with a register on every line-fill done (``u_linefill.taken_*``). The crossbar input buffers,
  traversal stages and credit registers left out of the guides, which keep each tile's output registers
  and reset flop beside it and the whole router port at the west end (placement regions).

``top_place_stalled``
  RTL with event buffers that are never bypassed and a line-flush request register in the line-fill queue,
  same regions. Global placement stalled and was stopped.

``top_place_fixed_regs``
  Same RTL. The register groups are placed on legal sites before global placement
  (``flow/scripts/top_registers.tcl``) instead of as regions. Only the router port's own port registers
  were held at the west end.

``top_place_timing_driven``
  Every router port register at the west end, timing-driven global placement, and a timing repair after
  detailed placement. Channels are 9.72 um and the die 533.736 x 316.44 um.

``top_place_strip``
  The committed floorplan: the same with a strip along the west edge for the clock trunk, on a die
  547.992 um wide.

Free crossbar inputs
--------------------

With the input buffers free, the crossbar loops closed: every crossbar input and output had between
+10 and +214 ps. Two other loops then led, plus a broadcast that placement left unbuffered::

    wns max -449.00
                                            -449.0  u_tile3/lf_fill_valid
    u_router_port                            -98.7  u_router_port.rtr_out_data[55]$_SDFF_PN0_/D
    u_router_port.g_tile[1]                  -85.1  u_router_port.g_tile[1].u_buffer.u_fifo.write_select[0]$_SDFFE_PN1P_/D
    u_linefill.g_miss[3]                     -59.7  u_linefill.g_miss[3].u_buffer.credit$_SDFF_PN0_/D

The event from ``u_tile3`` crossed the spine (about 330 ps of buffered wire) into its bypassed buffer and
then through 700 ps of merge logic to ``rtr_out_data``. The miss-buffer credit path started at the router
port's inbound queue, decoded a line-flush packet, crossed to the line-fill queue and went through its
allocation choice to the pop. In the RTL, event buffers are now never bypassed (an event takes one cycle
more), and the line-fill queue takes a line flush into a request register of its own before it competes with
the misses. Bench and mutants pass with both changes.

``u_tile3/lf_fill_valid`` was a fan-out of eight over 500 um with 829 ps of unbuffered wire, which the
placement repair did not buffer. With ideal clocks, OpenSTA also subtracts the tile's minimum clock-tree
path (172 ps, ``min_clock_tree_path`` of its view) at every tile input, so paths into a tile read about
172 ps worse before the tree than they are. Paths out of a tile are not affected.

Stalled regions
---------------

With the second RTL change, global placement did not settle once the regions had::

    [INFO GPL-1016] Region 'router' placement finished at iteration 300
          330 |   0.2716 |  9.945509e+05 |   -2.94% |  6.99e-07 |
         1030 |   0.8649 |  1.751654e+07 |   +1.14% |  3.88e+03 |
         1710 |   0.8744 |  1.768984e+07 |   -0.63% |  2.25e+13 |

Overflow climbed back to 87% while the density penalty grew without bound, as in the earlier line-fill
guide. The run was stopped. The register groups are now placed on free legal sites before global
placement and fixed there, so the placer has no regions left.

Fixed registers, router port ports only
---------------------------------------

::

    wns max -500.99
                                            -501.0  u_tile3/cfg_in_data[25]
    u_router_port                           -457.6  u_router_port.rtr_out_data[19]$_SDFF_PN0_/D
    u_linefill.g_miss[3]                    -206.8  u_linefill.g_miss[3].u_buffer.credit$_SDFF_PN0_/D
    u_router_port.g_tile[3]                 -172.7  u_router_port.g_tile[3].u_buffer.credit$_SDFF_PN0_/D

Only the port registers of the router port were held at the west end, so its event buffers and
``cfg_data`` drifted toward the middle, and the merge and the configuration broadcast then crossed the
spine inside their cycles. The miss-buffer credits sat 260 ps of wire away from the allocation logic that
feeds them, pulled toward their tiles. The fix holds every router port register at the west end and
turns on timing-driven global placement, which weights the nets of the longest paths. The timing-driven
pass ran without the buffering failure (RSZ-2008) that had turned it off in the region runs.

Timing-driven placement
-----------------------

After detailed placement and before the placement-stage repair::

    tns max 0.00
    wns max 0.00
    worst slack max 20.02
    worst slack min -6.18
    setup endpoints failing: 0
                                              20.0  u_tile3/lf_fill_valid
    u_request_xbar.g_input[4]                 48.0  u_request_xbar.g_input[4].u_buffer.u_fifo.write_select[1]$_SDFFE_PN0P_/D
    u_router_port                             84.1  u_router_port.cfg_data[14]$_SDFF_PN0_/D

After the placement-stage repair, which works on the flow's constraints (scan_en free, so the scan
inputs are timed as functional paths too) and repairs hold with its 10 ps margin::

    tns max -13.90
    wns max -6.32
    worst slack min 47.28
    setup endpoints failing: 3
    u_request_xbar.g_input[4]                 -6.3  u_request_xbar.g_input[4].u_buffer.u_fifo.write_select[1]$_SDFFE_PN0P_/D
    u_return_xbar.g_input[3]                   0.5  u_return_xbar.g_input[3].u_buffer.credit$_SDFF_PN0_/D

Both are inside the 59 ps (5% of the period) that placement may miss by. The repaired database
(``3_place.odb``) is what goes on to the clock tree.

+---------------------------+---------------+---------+----------+---------------+---------------+
| figure                    | free inputs   | stalled | fixed,   | timing-driven | timing-driven |
|                           | (regions)     |         | ports    | placed        | repaired      |
+===========================+===============+=========+==========+===============+===============+
| WNS at SS (ps)            | -449.0        |         | -501.0   | +20.0         | -6.3          |
+---------------------------+---------------+---------+----------+---------------+---------------+
| TNS at SS (ps)            | -18,219       |         | -46,476  | 0             | -13.9         |
+---------------------------+---------------+---------+----------+---------------+---------------+
| failing setup endpoints   | 280           |         | 296      | 0             | 3             |
+---------------------------+---------------+---------+----------+---------------+---------------+
| worst hold at SS (ps)     | -14.8         |         | -5.9     | -6.2          | +47.3         |
+---------------------------+---------------+---------+----------+---------------+---------------+
| instances (8 tiles)       |               |         |          |               | 59,469        |
+---------------------------+---------------+---------+----------+---------------+---------------+
| top's own area (um2)      |               |         |          |               | 8,934.8       |
+---------------------------+---------------+---------+----------+---------------+---------------+

The first column's worst path is the unbuffered fill broadcast. In the repaired placement the router port's
registers stand at the west end, the output registers in rows along each tile's port edge, and the crossbars
and the line-fill queue in the middle of the spine.

West strip
----------

``top_place_strip`` is the committed floorplan: the same configuration with a 14.256 um strip along the west
edge for the clock trunk's first buffers (``runs/top_cts_trial.rst``), so the die is 547.992 um wide, and with
the tile's views written from the routed tile and its extracted parasitics. After detailed placement::

    wns max -13.27
    worst slack min -36.88
    u_request_xbar.g_input[4]                -13.3  u_request_xbar.g_input[4].u_buffer.u_fifo.write_select[1]$_SDFFE_PN0P_/D

and after the placement-stage repair::

    tns max -13.78
    wns max -4.97
    worst slack min 47.69
    setup endpoints failing: 6
    u_request_xbar.g_input[4]                 -5.0  u_request_xbar.g_input[4].u_buffer.u_fifo.write_select[1]$_SDFFE_PN0P_/D
    u_return_xbar.g_input[4]                  -1.9  u_return_xbar.g_input[4].u_buffer.credit$_SDFF_PN0_/D

The repaired placement has 61,956 instances with the eight tiles, 9,059.0 um2 of the top's own cells and 78%
utilization. ``ccx_top_place.png`` showed this placement until run ``top_tall_spine`` (``top_spine.rst``).

Not run at this stage: hold at FF, the shift mode, and any figure with the top's clock tree.
