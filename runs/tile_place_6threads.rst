First tile placement, 6 threads
===============================

The first full placement of the tile, at the planned 6 threads, on a core of 128.088 x 121.5 um
(2,372 sites by 450 rows) inside an outline of 130.248 x 123.66 um. The flow ran through detailed
placement with scan flops swapped in and four chains stitched. Timing below is one SS corner
with ideal clocks and the functional constraints (``scripts/timing_by_unit.tcl``).

Result
------

From the flow's placement metrics and the timing script::

    detailedplace__design__instance__count: 25346
    detailedplace__design__instance__area: 8375.82
    detailedplace__design__instance__utilization: 0.538198
    worst slack max 50.56
    worst slack min 17.97

+--------------------------------------+-----------------------+
| figure                               | 6 threads, placed     |
+======================================+=======================+
| instances (with 2,672 taps, 8 macros)| 25,346                |
+--------------------------------------+-----------------------+
| standard cells without taps          | 22,666                |
+--------------------------------------+-----------------------+
| cell, tap and macro area             | 8,375.8 um2           |
+--------------------------------------+-----------------------+
| utilization                          | 53.8%                 |
+--------------------------------------+-----------------------+
| WNS / TNS at SS, ideal clocks        | +50.6 ps / 0          |
+--------------------------------------+-----------------------+
| worst hold at SS, ideal clocks       | +18.0 ps              |
+--------------------------------------+-----------------------+

The worst setup paths start at ``tile_rst_n`` (550 ps of input delay) and fan out through four
buffer levels to the miss buffer and the bank's request registers. Every unit had at least 50 ps::

    u_bank.u_miss_buffer    50.6  u_bank.u_miss_buffer.g_entry[3].line_value[9]$_DFF_P_/D
    u_bank                  50.6  u_bank.hold_request[59]$_SDFF_PN0_/D
    u_bank.u_b1_gate        64.2  u_bank.u_b1_gate.u_icg/ENA
    u_cluster.u_regfile     66.2  u_cluster.u_regfile.u_rs2_bank.u_macro/wmask_in[63]

Cause and fix
-------------

Timing and utilization met the plan, but the count did not: 25,338 placed standard cells with
taps against the planned 22,000. THREADS was set to 4 (``threads.rst``) and the core resized for
the smaller netlist (``tile_4threads.rst``).

Not checked here: clock tree, hold at FF, routing.
