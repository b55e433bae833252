Tile: ECO on the routed database (run ``tile_eco``)
===================================================

The routed tile of ``tile_budget`` went through a scripted ECO stage (``make ccx_tile-eco``, 6 and 7
threads). Synthesis, placement, the clock tree and routing are those of ``tile_budget``: the keys of those
stages did not change. The stage writes ``5_4_eco.odb``, which the finishing stage reads as its routed
database.

The stage
---------

``flow/scripts/eco_extract.tcl`` extracts the routed tile (``5_3_fillcell.odb``) in a session of its
own. ``flow/scripts/tile_eco.tcl`` reads the same database and that extraction for both corners, reads the
constraints, and then:

1. clocks each crossbar output register whose port misses its budget by less than 10 ps of slack at SS
   (``ECO_SKEW_SLACK``) from the net above its leaf buffer, if the register's own inputs have at least
   80 ps (``ECO_SKEW_INPUT_SLACK``);
2. moves each macro clock buffer over the nearest M5 ground strap of the core grid;
3. repairs setup to 5 ps and hold to 10 ps (``ECO_SETUP_MARGIN``, ``ECO_HOLD_MARGIN``);
4. legalizes with every other cell locked and global-routes; with ``ECO_REROUTE = changed`` it takes the
   wires off every net of a new, resized, moved or reclocked cell and of the cells beside them, keeps the
   guides of those nets only and detail-routes them; with ``ECO_REROUTE = all`` (the tile's setting now)
   it takes every signal net's wires off and detail-routes the whole tile from the guides. Then it places
   the fill cells again.

The stage fails unless its report's last line counts no detailed-routing violation. Its settings are in
``flow/ccx_tile/eco.mk``.

Causes, as read before the stage was written
--------------------------------------------

* ``rq_out_valid`` left its register 271.6 ps after the tile's clock pin, against a mean of about 261 ps:
  its leaf is behind the five delay buffers that balance the register tree against the clock pin. Its
  data path (clock to QN, a buffer, an inverter and the port buffer) took 187 ps, and its budget was
  181.5 ps. The register's own input had 290 ps of setup slack and its fan-out at least 39 ps of hold at
  FF, so the register could be clocked earlier.
* The worst VSS point was ``macro_clock_buffer_7``, a BUFx12f placed at its macro's clock pin at the
  dead end of a row's rail: the rail ended 2.5 um past the last M5 ground strap (x 112.08 um), and the
  register file macro beside it takes that rail no further.
* The worst hold at FF, +1.1 ps, was on ``lf_fill_id`` into the fill queue, an input with a minimum
  delay of 0.

Four traps met on the way, each written into the scripts:

* The constraints take the clock's reference pin from the mean arrival at the registers. Read before the
  extraction, they took a pin 8.4 ps earlier at SS than sign-off does, and the stage saw ``rq_out_valid``
  at -26.4 ps where sign-off reads -16.4 ps. They are now read after it. The flow's repair after the tree
  reads them on estimates, which is one reason why the flow's view of the port paths and sign-off's differ.
* Extraction rewrites every net's wire: 1,271,529 wire elements became 238,057, and the detailed router,
  run on that database, read 352,143 violations halfway through its first pass. The extraction is now a
  session of its own.
* An incremental global route on a database read from disk routes every net again (259,075 guides, as
  many as the first route). Only the edited nets keep their guides, so that the detailed router has those
  alone to route. How it treats routed nets that keep a guide was not tried.
* With only the nets of the changed cells routed again (136 nets), the detailed router stayed at 680,
  327, 318 and 310 violations over its first four passes: wires that had been routed across empty rows
  now lay over the pins of the new and moved cells, and those nets had no guide to move by. Every net
  whose pins' box overlaps a changed cell is now routed again too (743 more nets).

Results
-------

The edits, read on the extraction before routing (both corners loaded in one session, so the figures
differ from sign-off's by up to 1.5 ps)::

    before, slow: setup -17.97 ps at rq_out_valid
    before, fast: hold 2.01 ps at u_bank.u_fill_queue.g_entry[4].value[59]$_DFF_P_/D
    u_cluster.u_request_queue.rq_out_valid$_SDFF_PN0_ (rq_out_valid -18.0 ps): clock from
      clknet_2_1_0_core_clk_regs, not clknet_leaf_25_core_clk_regs
    macro_clock_buffer_7: from x 113.508 to 111.564 um, over the ground strap at 112.080 um
    after skew, slow: setup 8.56 ps at u_cluster.u_thread_state.g_thread[3].u_instr_gate.u_icg/ENA
    after skew, fast: hold 0.16 ps at u_bank.u_miss_buffer.older[1]$_SDFFE_PN0P_/SI
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0032] Inserted 57 hold buffers.
    65 cells new, resized or moved; 24 registers clocked one level up
    879 nets routed again

Twenty-three ``rq_out_data`` registers, behind the request queue's output gate, and one
``rt_out_data`` register moved up with ``rq_out_valid``. After the skew every crossbar output had at least
8.56 ps of slack at SS, the worst path in the tile being an internal clock-gate enable.

The detailed router read 4,424 violations after its first pass and 505 after its second, on M2 and M3
mostly, against the rails, and spread over the whole tile. Each pass took 25 to 35 minutes on 6 threads
beside the top's runs, since every pass visits the whole die. In its third pass, at 426 violations, it
stopped::

    [ERROR DRT-1231] Pin u_bank.u_fill_queue.g_entry\[1\].value\[50\]$_DFF_P_/D does not have access point
    Error: tile_eco.tcl, 231 DRT-1231

That flop was not changed. ``tile_eco.tcl`` then also routed again the nets of every cell within 1 um of a
changed cell (996 cells, 2,037 nets in all). Run again that way on 7 threads, the router read 5,450
violations after its first pass (27 minutes) and 584 after its second, and stopped in its third, at 470,
on the same pin::

    [ERROR DRT-1231] Pin u_bank.u_fill_queue.g_entry\[1\].value\[50\]$_DFF_P_/D does not have access point

The flop's D net ``_05634_`` kept its wires and no guide, and no changed cell lies within 2 um of it (read
on the database that the stage writes just before detailed routing, from a run of the stage with the
router stubbed out); the router's pin-access step had reported no pin without an access point. Why the
router needs an access point there, and does not find one, was not traced further.

The stage's procedures are now shared with the top (``flow/scripts/eco_util.tcl``); run with the router
stubbed out on the tile, the shared version made the same 65 changes and routed the same 2,037 nets as the
one before. The tile's settings now route the whole tile again from the incremental global route's guides,
with the placement of the ECO kept (``ECO_REROUTE = all``), and the finishing stage reads the stage's
database. That run, ``tile_eco_reroute``, is below.

Whole reroute (``tile_eco_reroute``)
------------------------------------

Commit 1fbd2f4, ``make build/ccx_tile/eco.done NUM_CORES=7`` in the main build, then the finishing stage, the
three views and ``signoff run signoff/ccx_tile.toml``. The edits were those above (65 cells, 24 registers
moved up, 57 hold buffers). The router took 2 h 35 min: 10,980 violations after its first pass, then 2,010,
1,601, 94, 14, 11 and 10, and none after its last pass (the tile's first route went 10,854, 1,986, 1,654,
59). The finishing stage then read the stage's database.

+------------------------------------+---------------------------+-----------------------------------+
| sign-off figure                    | ``tile_budget``           | ``tile_eco_reroute``              |
+====================================+===========================+===================================+
| IR drop, VDD / VSS                 | 0.364% / 0.405%           | 0.285% / 0.271% (limit 0.4%)      |
+------------------------------------+---------------------------+-----------------------------------+
| output setup at SS                 | -16.4 ps, 5 of 253 miss   | -18.2 ps, 48 of 253 miss          |
+------------------------------------+---------------------------+-----------------------------------+
| hold at FF                         | +1.1 ps                   | -8.5 ps, 8 endpoints              |
+------------------------------------+---------------------------+-----------------------------------+
| clock slew at TT                   | passes                    | 94.9 ps on 22 pins (limit 60)     |
+------------------------------------+---------------------------+-----------------------------------+
| clock latency (sign-off's measure) | 239.8 ps                  | 240.8 ps                          |
+------------------------------------+---------------------------+-----------------------------------+
| verdict                            | OPEN (ir, slack)          | OPEN (slack, clocks)              |
+------------------------------------+---------------------------+-----------------------------------+

The first whole run failed on ``ir``, whose pending row no longer had a miss under it, and on ``clocks``.
With the rows set to match, the run with ``--record`` read SIGNOFF OPEN, 26 checks passed
(``ccx_tile_signoff.txt``). The grid now passes: the drop moved off the macro clock buffer at the rail's dead end. The timing got
worse, and the cause is the skew step itself. It hung the 24 registers on the net of
``clkbuf_0_u_cluster.u_request_queue.output_gated_clk``, the first buffer under the request queue's output
clock gate, which then drove 30 loads (48.8 fF). Clock pins there see up to 94.9 ps of slew (22 pins over the limit,
the worst at ``rq_out_valid``, which moved), and the leaf buffers under that net come later, so the output registers left on them are clocked later too::

    clkbuf_0_u_cluster.u_request_queue.output_gated_clk/Y    30 loads  48.78 fF   0.2214 ns
    clkbuf_3_6_0_u_cluster.u_request_queue.output_gated_clk/Y 7 loads  12.12 fF   0.2818 ns
    u_cluster.u_request_queue.rq_out_data[29]$_SDFF_PN0_/CLK                      0.2872 ns
    rq_out_data[29]: data arrival 0.4619 ns, required 0.4437 ns, slack -0.0182 ns

``rq_out_data[29]`` is clocked 25 ps after the mean arrival that the budgets are taken from. The 8 hold
misses at FF are scan inputs of such registers. The stage's own estimate, made before it routed the whole
tile again, read none of this, since it timed the moved registers on the wires of before and did not
check the slew of the clock net that it loaded.

The stage has since been changed on these three counts, and run with the detailed router stubbed out on
the same routed database: each register that moves now goes on a new BUFx12f under the net above its leaf,
in groups of at most 8 along x (``ECO_SKEW_GROUP``), the report gives the worst clock slew at the moved
registers, and the repair may size the scan flops up (SDFHx2 to x4). That run moved 39 registers onto 7
buffers (5 of them under the output gate's first buffer, which so gains 5 loads instead of 24), read at
most 10.9 ps of slew at their clock pins with the new nets' wires left out, +8.56 ps of setup at SS (an
internal clock-gate enable) with every output above it, and +10.21 ps of hold at FF after 50 hold buffers::

    eco_skew_buffer_2: 8 registers, from clknet_0_u_cluster.u_request_queue.output_gated_clk
    after skew: clock slew at the moved registers at most 10.9 ps (u_cluster.u_request_queue.rq_out_data[38]$_SDFF_PN0_/CLK)
    after repair, fast: setup 89.57 ps at rq_out_data[60]; hold 10.21 ps at u_bank.u_fill_queue.g_entry[1].value[40]$_DFF_P_/D
    39 registers clocked one level up, on 7 buffers

The new version then ran through the router, as run ``tile_eco_skew`` below.

Run tile_eco_skew
-----------------

Commit 8b1816c (the stage as described above), ``make build/ccx_tile/eco.done NUM_CORES=7`` on the same routed
database, then the finishing stage, the views and ``signoff run signoff/ccx_tile.toml --record``. The stage's
own lines were those of the stubbed run, word for word (39 registers on 7 buffers, 10.9 ps of slew, +8.56 ps
of setup and +10.21 ps of hold on its estimate). The router took 2 h 20 min on 7 threads: 10,749 violations
after its first pass and none at the end.

+------------------------------------+-----------------------------------+-----------------------------------+
| sign-off figure                    | ``tile_eco_reroute``              | ``tile_eco_skew``                 |
+====================================+===================================+===================================+
| IR drop, VDD / VSS                 | 0.285% / 0.271%                   | 0.283% / 0.271% (limit 0.4%)      |
+------------------------------------+-----------------------------------+-----------------------------------+
| output setup at SS                 | -18.2 ps, 48 of 253 miss          | -13.4 ps, 27 of 253 miss (-140.1) |
+------------------------------------+-----------------------------------+-----------------------------------+
| hold at FF                         | -8.5 ps, 8 endpoints              | +4.6 ps                           |
+------------------------------------+-----------------------------------+-----------------------------------+
| clock slew at TT                   | 94.9 ps on 22 pins (limit 60)     | 47.2 ps                           |
+------------------------------------+-----------------------------------+-----------------------------------+
| clock skew, latency                | 60.4 ps, 240.8 ps                 | 58.9 ps, 240.3 ps                 |
+------------------------------------+-----------------------------------+-----------------------------------+
| verdict                            | OPEN (slack, clocks)              | OPEN (slack)                      |
+------------------------------------+-----------------------------------+-----------------------------------+

The clock slew and hold now pass. The first whole run failed only on ``clocks``, whose pending row no
longer had a miss under it. With the row removed the run read SIGNOFF OPEN (``ccx_tile_signoff.txt``).

The outputs still miss, by less. The worst path shows why the step gains so little::

    clkbuf_0_u_cluster.u_request_queue.output_gated_clk/Y   13 loads  41.35 fF   0.2222 ns
    eco_skew_buffer_5/Y                                      8 loads  13.76 fF   0.2584 ns
    u_cluster.u_request_queue.rq_out_data[60]$_SDFF_PN0_/CLK                     0.2628 ns
    rq_out_data[60]: data arrival 0.4571 ns, required 0.4437 ns, slack -0.0134 ns

A register that moves leaves a leaf buffer under ``clkbuf_0`` for a new buffer under ``clkbuf_0``, which is
the same depth, so it gains only the lighter load of its new buffer. The register that the budgets take as the mean
arrival (``u_bank.b2_index[7]``) is clocked at 262.2 ps on the late path, so ``rq_out_data[60]`` is clocked at the mean, and its 194 ps from the clock edge to the
port (90 ps clock to output and three stages of 104 ps: a placement buffer, the inverter after QN and the
port buffer) is more than the 181 ps that the 960 ps budget leaves. The stage's estimate read the outputs
8 to 22 ps better than the routed tile, since it timed them on the wires of before. Moving the registers two
levels up (onto a buffer under the clock gate's own output), which would clock them about 35 ps early, and
aiming the estimate at +20 ps rather than at 0 are the next changes. The flow's wider tile (run
``tile_wide_cts``) is not yet routed, and its ECO would start from its own misses.
Not run
-------

Flat timing with the moved registers. A second round of the stage on ``tile_eco_skew``'s routed database,
which would take another 2 h 20 min of routing.
