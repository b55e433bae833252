=========================
Churchill-CCX integration
=========================

Churchill-CCX goes to the node chip as one hard macro, ``ccx_top``, of 594.216 x 329.94 um. The node chip places
four of them beside its router and memory controllers. Inside, the eight tiles sit in two rows around the spine,
which holds the crossbars, the line-fill queue, the router port and the AXI4 memory port. The complex routes
signals on M2 to M7, and M8 and M9 carry its power from the bump array over its outline, as described in
"Churchill-CCX specification", sections Floorplan and Power grid and IR drop. The ``core_clk`` pin is at the
southwest corner on M7. The router port, ``core_rst_n`` and the scan ports are on the west edge beside the
spine, on M4, and the memory port with ``mem_clk`` and ``mem_rst_n`` is on the south edge near the middle, on
M7. Every port and its protocol are given in "Churchill-CCX interface".

Hand-off
========

``make handoff`` builds the routed complex and its views if they are not up to date, writes the hand-off SDC of
each mode, moves the views onto sign-off's figures (section Timing at chip level), collects everything into
``build/handoff/ccx_top/`` and then checks the collected views and SDC against sign-off (section Check below).
The target fails if the check fails, and the folder then holds the failing reports.

=============================  ========================================================================
file                           content
=============================  ========================================================================
``ccx_top.gds``                layout, with the tiles merged in. The SRAM macros are empty cells, since the
                               kit has no layout for them.
``ccx_top.lef``                abstract for placement and routing, with the occupied layers blocked
``ccx_top_slow.lib``           timing model of the functional mode at SS (0.63 V, 100 C)
``ccx_top_fast.lib``           timing model of the functional mode at FF
``ccx_top_typical.lib``        timing model of the functional mode at TT
``ccx_top_shift_slow.lib``     timing model of the shift mode at SS
``ccx_top_shift_fast.lib``     timing model of the shift mode at FF
``ccx_top.v``                  netlist of the spine, with the tiles as instances of ``ccx_tile``
``ccx_top.spef``               parasitics of the spine, up to the tile pins
``ccx_tile.v``                 netlist of the tile
``ccx_tile.spef``              parasitics of the tile, read once for each of ``u_tile0`` to ``u_tile7``
``ccx_top_func.sdc``           hand-off constraints of the functional mode
``ccx_top_shift.sdc``          hand-off constraints of the shift mode
``check_MODE_CHECK.txt``       the check's report for each mode, setup at SS and hold at FF
=============================  ========================================================================

The netlists and parasitics are what the project's own flat timing reads. The timing models are written with
OpenSTA's ``write_timing_model`` from the routed complex and its extracted parasitics, one corner in a session,
with the tile seen through its own model, and then moved onto sign-off's figures (section Timing at chip level).

Clocks
======

=========  ==========  =========  ================================  ==============================
clock      period      frequency  pin                               use
=========  ==========  =========  ================================  ==============================
core_clk   1.1765 ns   850 MHz    southwest corner, M7              tiles and spine
mem_clk    1.8762 ns   533 MHz    south edge, M7                    AXI4 master
=========  ==========  =========  ================================  ==============================

The two clocks are asynchronous to each other. In the shift mode both run at 10 ns with ``scan_en`` high. Each
clock has its own tree inside the complex. The ``core_clk`` tree is a trunk from the corner pin to the middle of
the spine that branches along the spine to the eight tile clock pins and to the spine's register groups, which
are clocked at the tiles' mean internal latency. The ``mem_clk`` tree is small and runs from its pin to the
AXI4 logic.

The chip's clock tree delivers the edge to the pins, and the complex adds its own insertion behind them. In the
routed run ``top_eco_round7`` at SS, ``core_clk`` reached the complex's flops (the tiles' included) 557.8 to
693.6 ps after the pin, 595.1 ps on average, and ``mem_clk`` reached its 901 sinks 245.0 to 359.9 ps after its
pin (``scripts/flat_clock.tcl``). The hand-off SDC of each mode takes in the arrival at the register that the
signed-off constraints count the port budgets from, and lists it in its header with the database that it comes
from; on ``top_eco_round7``:

========  ========================  =========================
clock     -max, late at SS          -min, early at FF
========  ========================  =========================
core_clk  602.5 ps                  349.7 ps
mem_clk   332.0 ps                  168.6 ps
========  ========================  =========================

Port budgets
============

The signed-off constraints give every port a budget, counted from the mean clock arrival at the complex's own
registers (the spine's, since the tiles are macros at this level). All minimum delays are 0. Each input is
driven by ``BUFx4_ASAP7_75t_R`` and each output is loaded with 10 fF. The clock uncertainty is 35 ps for setup
and 8 ps for hold, and cells and nets are derated by 5% early and late.

============================================  ========  ===================  ===================
ports                                         clock     functional mode      shift mode
============================================  ========  ===================  ===================
``rtr_in_valid``, ``rtr_in_data``,            core_clk  470 ps input         4,000 ps input
``rtr_out_ready``
``rtr_in_ready``, ``rtr_out_valid``,          core_clk  470 ps output        4,000 ps output
``rtr_out_data``
``axi_*`` inputs                              mem_clk   940 ps input         4,000 ps input
``axi_*`` outputs                             mem_clk   940 ps output        4,000 ps output
``scan_en``, ``scan_in[34:0]``                core_clk  470 ps input         4,000 ps input
``scan_out[34:0]``                            core_clk  470 ps output        4,000 ps output
``scan_in[35]``                               mem_clk   470 ps input         4,000 ps input
``scan_out[35]``                              mem_clk   470 ps output        4,000 ps output
``core_rst_n``, ``mem_rst_n``                 none      1,176.5 ps bound     1,176.5 ps bound
============================================  ========  ===================  ===================

In the functional mode ``scan_en`` is held low, so the scan ports keep only their hold checks. In the shift
mode ``scan_en`` is held high, so its own budget times nothing in either mode. The resets are asynchronous and are bounded from the pin to the first stage of
each synchronizer, with the clock latency ignored and no hold check.

A level above cannot use a budget that counts from a register inside the complex, so the hand-off SDC counts
every budget from the edge at the clock pin. It adds the complex's arrival at the register that the signed-off
constraints refer to (the one nearest the mean) to each input delay, and takes it from each output delay. The
router port's input delay is thus 470 ps plus that arrival, and its output delay 470 ps less it. One SDC serves
both corners, so the -max delays take the late arrival at SS and the -min delays the early arrival at FF, the
corners at which setup and hold are signed off. At the other corners the inputs are judged more strictly than in
sign-off, and the outputs less strictly, by the difference between the two corners' arrivals. A reset bound
loses, for each clock, the early latency at SS from the clock pin to the synchronizer flop that captures it,
because the timing model counts a setup from the clock at the pin. The constraints that name pins inside the complex (the tile
outputs tied off at THREADS = 4) are left out, since the timing model already holds their constants.

Resets
======

``core_rst_n`` resets the core domain and ``mem_rst_n`` the memory domain. Both are active low and may be
asserted and released at any time, without regard to either clock. Each must stay low for at least four cycles
of its own clock, with that clock running, because every flop except the synchronizers resets synchronously.
``mem_rst_n`` is the memory system's reset and must reset the AXI4 slave together with the complex.

Each reset is synchronized into both domains by a two-flop synchronizer that samples assertion and release
alike, so the logic sees either edge two edges of its clock later. The valid and ready outputs of a port go low
within four rising edges of its clock after its domain's reset is asserted, and a transfer can still complete
before that. No port accepts a transfer while the logic behind it is in reset. ``rtr_in_ready`` stays low
for 300 ``core_clk`` cycles after a core reset, while the caches are swept, and is high after the 302nd rising
edge of ``core_clk`` that follows the release of ``core_rst_n``. The first packet can thus move on the 303rd.

A core reset alone halts every thread, invalidates the caches and loses the dirty words that were not yet
written back. The memory side keeps running, completes every burst that it has started and takes the responses
still owed. A memory reset alone ends every AXI4 transaction on both sides, and the line-fill queue issues again
each read and write that had not completed, so a write may reach memory twice with the same data. The full
rules are in "Churchill-CCX specification", section Clocks and resets.

Timing at chip level
====================

At chip level the complex is a cell. Each corner's timing model is read with the ASAP7 libraries of that
corner: ``ccx_top_slow.lib`` for setup at SS, ``ccx_top_fast.lib`` for hold at FF and ``ccx_top_typical.lib``
for power, and the shift models in the shift mode, since in the functional mode ``scan_en`` is held low and the
scan inputs have no setup arcs. The models' arcs count from the complex's clock pins and hold the complex's own
insertion, so the chip's clocks are propagated to the pins and no latency is added for the complex.

The hand-off SDC is the contract at the complex's pins. The router and the memory controller must deliver each
input to its pin no later than the -max input delay after the clock edge at the clock pin, and no earlier than
the -min delay, and must take each output under its output delays. To time the complex alone as a cell, a
netlist puts each of its pins on a port of the same name, and the model and the hand-off SDC of the mode are
read with it, as the check below does.

``write_timing_model`` leaves the derates out of every arc, counts each arc from an ideal edge at the
pin and gives each output a single arc, from its slowest path. The hand-off therefore moves every arc of
the written models onto sign-off's figures of the routed complex, pin by pin, with
``flow/scripts/view_derate.tcl`` in a session for each model:

* A setup or hold arc of an input takes the worst figure over the complex's endpoints as sign-off times
  them (5% derates, the constraints' driving cell on every input, recovery and clock-gating checks), less
  the delay of that driving cell into the model's pin, which the level above counts itself. A timer does
  not derate a check arc of a cell, so these arcs carry the derates.
* A clock-to-output arc is left nominal, because the level above derates it as it derates any cell's
  delay. ``write_timing_model`` gives an output the table of its driving cell and counts the wire behind
  that cell as the pin's capacitance, which leaves out the wire's resistance. So every point of the delay
  and transition tables is timed on the routed level itself, the port loaded so that with the model's own
  pin capacitance it makes up the point's load, and takes the clock-to-output behind the driving cell of
  the clock and the slew at the port. Points below the pin's own capacitance continue the table's first
  slope. An output arc that no path of the mode follows (the complex's scan outputs in the functional mode)
  is kept as written and named in the step's report.
* The timer keeps one arc from the clock to each output, so a single figure serves both setup and hold
  at a corner. The slow and typical models take the latest path and the fast model the earliest. Setup
  is timed with the slow model and hold with the fast one. The slow model is optimistic for a hold check
  at SS, and the fast model for a setup check at FF, by the spread between an output's paths (up to
  23.7 ps at SS and 13.9 ps at FF on the tile).

On the tile the input arcs moved by +14.9 to +32.6 ps for setup and +7.8 to +23.9 ps for hold at SS, and
the output arcs by +4.6 to +17.7 ps. The step stops if the model in hand does not give
``write_timing_model``'s figures of the same layout from an ideal edge (within 0.05 ps), so a model of
another corner, mode or layout, or one already moved, is refused.

Check
=====

``make handoff`` checks the collected folder against sign-off. The reference is the signed-off constraints read
as sign-off reads them (clocks propagated, on-chip variation, one corner in a session) on the routed complex
with the flow's extracted parasitics, which sign-off extracts again with its own rules. The check loads the
timing model as a macro in a netlist of its own, reads the hand-off SDC and compares the worst setup slack at SS
and the worst hold slack at FF of each port bus with the reference. It fails if they differ by more than 5 ps,
if a port is timed on one side only, or if a file cannot be read. The report lists both slacks and the
difference for every bus, a positive difference being optimistic.

``make handoff`` ran on the routed complex of run ``top_eco_round7`` (``runs/top_eco_round7.rst``). Every bus
agrees with sign-off within 0.2 ps in both modes, setup at SS and hold at FF, except ``core_rst_n``'s setup bound,
which the slow models read 8.1 ps optimistic (1002.4 against 994.3 ps of slack), so the check fails on that port;
the cause has not been traced, and an integrator should take that bound 8.1 ps tighter than the model gives. The
method was tried first on the finished tile, whose constraints are built the same way, with the same recipes
(run ``handoff_tile_final``), and then on the top's clock-tree stage (run ``handoff_top_cts``), both recorded in
``runs/handoff_trials.rst``. The check failed on the tile's every bus, each time with the model optimistic: the
inputs by 15.3 to 29.8 ps at SS and 5.9 to 8.7 ps at FF, and the outputs by 4.9 to 11.3 ps at SS and 1.5 to
12.0 ps at FF. Those failures came from the models as written. With the tile's models moved by
``view_derate.tcl``, the check passed in both modes, every bus within 0.1 ps of sign-off (run ``handoff_derate``,
recorded in ``runs/handoff_derate.rst``).
