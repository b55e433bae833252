Tile at 4 threads: placement and clock tree
===========================================

Core size
---------

Synthesis at 4 threads gives 7,579.9 um2, of which 4,836.9 um2 are the eight macros. At 6 threads
the placed tile held 520 um2 more than its netlist (scan flops, taps, placement repair), and
scaling the scan share by the flop count (4,481 against 4,803) gives about 490 um2 here, so we
expected about 8,070 um2 placed. At 54% that needs 14,940 um2. We kept the 450 rows (121.5 um),
which leave the instruction-cache column 37.5 um clear of the port edge, and took 2,276 sites
(122.904 um) across: 14,932.8 um2, near square. The outline adds 1.08 um a side, 125.064 x
123.66 um, and the top shrinks to 534.708 x 316.44 um.

The bank logic between the two bank macro pairs narrows from 25.0 to 19.9 um. The clock pin
stays at the middle of the port edge.

Placement
---------

::

    detailedplace__design__instance__count: 23166
    detailedplace__design__instance__area: 8083.76
    detailedplace__design__instance__utilization: 0.541342
    worst slack max 63.37
    worst slack min 16.49

The floorplan check passes at 54.1%. The worst setup endpoints by unit, at SS with ideal clocks::

    u_bank                  63.4  u_bank.fill_ready$_SDFF_PN0_/D          (from tile_rst_n)
    u_cluster.u_execute     71.8  u_cluster.u_execute.jump$_SDFF_PN0_/D
    u_bank.u_miss_buffer    72.0  u_bank.u_miss_buffer.g_entry[2].rest_value[32]$_DFF_P_/D
    u_bank.u_request_buffer 78.2  u_bank.u_request_buffer.g_entry[3].value[5]$_DFF_P_/D
    u_cluster.u_events      78.3  u_cluster.u_events.g_thread[0].held_cause[0]$_SDFF_PN0_/D
    u_cluster.u_fetch       78.6  u_cluster.u_fetch.sweep_index[1]$_SDFFE_PP0P_/D

Clock tree, first attempt
-------------------------

The tree was built of RVT BUFx12f with clock wires estimated on M5 (``set_wire_rc -clock -layer
M5``). The SRAM clock pins were taken off the net before the tree and then joined to the leaf net
whose buffer stood nearest to each macro. Timing repair followed with the constraints read again.

::

     238.55         network latency u_cluster.u_decode.instr[1]$_DFF_P_/CLK
             562.44 network latency u_cluster.u_regfile.u_rs2_bank.u_macro/rclk
    14  127.6  143.8   59.7 1477.2 ^ clkbuf_leaf_24_core_clk_regs/Y (BUFx12f_ASAP7_75t_R)
                474.9  188.4 1665.6 ^ u_cluster.u_regfile.u_rs2_bank.u_macro/wclk (fakeregfile_128x64)
    [INFO RSZ-0032] Inserted 4488 hold buffers.

Both register-file macros had landed on one leaf net, whose four macro clock pins (about 25 fF each)
loaded it to 128 fF. Their clock arrived 320 ps after the flops' with a 475 ps slew, so setup
into the register files failed and hold repair strung up to 20 buffers on each write-data bit.

Clock tree, second attempt
--------------------------

Each macro now gets a BUFx12f of its own beside its clock pins, fed from the net that feeds the
nearest leaf buffer, so it is clocked at the level of the flops around it. The tree buffers were
switched to LVT to shorten the insertion.

::

    [INFO RSZ-0046] Found 1945 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2969 hold buffers.
    worst slack max 3.82
    worst slack min 24.37
     196.55         network latency u_cluster.u_events.g_thread[3].held_value[21]$_DFF_P_/CLK
             318.44 network latency u_cluster.u_regfile.u_rs2_bank.u_macro/rclk

The hold buffers sit on scan paths (1,021 in front of SI pins), in front of logic on port and
register paths (1,275) and before the bank SRAMs' write data (281). Setup is worst at clock
gates whose enables come from ports, since the gates are clocked about 140 ps before the mean::

    u_bank.u_fill_queue      3.8  u_bank.u_fill_queue.g_entry[7].u_gate.u_icg/ENA  (from lf_fill_valid)
    u_bank.u_miss_buffer     5.7  u_bank.u_miss_buffer.g_entry[1].u_gate.u_icg/ENA (from tile_rst_n)
    u_bank.u_request_buffer 12.8  u_bank.u_request_buffer.g_entry[3].u_gate.u_icg/ENA
    u_cluster.u_writeback   17.8  u_cluster.u_writeback.g_entry[1].u_gate.u_icg/ENA
    u_cluster.u_execute     22.8  u_cluster.u_execute.jump$_SDFF_PN0_/D

Seen from the tile's clock pin, without the port's driving cell (as in the views), the registers
are clocked between 164 and 278 ps, 208 ps on average. That is over the 200 ps that the plan gives
the tile. The tree is deep: the ungated branch starts with five delay buffers, which bring its
flops level with the gated ones, each behind an ICG and two buffer levels of its own.

Figures
-------

+---------------------------------+--------------+-----------------+-----------------+
| figure                          | placed       | tree, attempt 1 | tree, attempt 2 |
+=================================+==============+=================+=================+
| instances (2,647 taps, 8 macros)| 23,166       | 29,704          | 27,099          |
+---------------------------------+--------------+-----------------+-----------------+
| area                            | 8,083.8 um2  | 8,684.1 um2     | 8,495.1 um2     |
+---------------------------------+--------------+-----------------+-----------------+
| utilization                     | 54.1%        | 58.2%           | 56.9%           |
+---------------------------------+--------------+-----------------+-----------------+
| WNS / TNS at SS                 | +63.4 / 0    | -22.1 / -151.5  | +3.8 / 0        |
+---------------------------------+--------------+-----------------+-----------------+
| worst hold at SS                | +16.5        | +17.9           | +24.4           |
+---------------------------------+--------------+-----------------+-----------------+
| worst hold at FF                | not run      | not run         | +3.9            |
+---------------------------------+--------------+-----------------+-----------------+
| hold buffers                    |              | 4,488           | 2,969           |
+---------------------------------+--------------+-----------------+-----------------+
| register clock latency          | ideal        | 239 to 562 ps   | 197 to 318 ps   |
+---------------------------------+--------------+-----------------+-----------------+

Slack is in ps, from ``scripts/timing_by_unit.tcl`` on one corner at a time with the functional
constraints and placement parasitics. The latencies include the port's driving cell (about 33 ps).

Open
----

- Insertion inside the tile averages 208 ps against the 200 ps budget.
- Hold at FF is 3.9 ps on input ports (``lf_fill_line``, ``rq_out_credit``), under the 6 ps the
  tile should keep for flat timing. The flow repairs to 10 ps with both corners loaded, where the
  mean clock arrival that the port delays count from is not the same as in a session with FF
  alone.
- Not run: routing, extraction, the shift mode at SS.
