Tile: ECO on the routed database (run ``tile_eco``)
===================================================

The routed tile of ``tile_budget`` went through a scripted ECO stage (``make ccx_tile-eco``, 6 threads).
Synthesis, placement, the clock tree and routing are those of ``tile_budget``: the keys of those stages
did not change. The stage writes ``5_4_eco.odb`` beside the route stage's result, and the finishing stage
does not read it yet, since its detailed route has not been seen to converge (below).

The stage
---------

``flow/scripts/tile_eco_extract.tcl`` extracts the routed tile (``5_3_fillcell.odb``) in a session of its
own. ``flow/scripts/tile_eco.tcl`` reads the same database and that extraction for both corners, reads the
constraints, and then:

1. clocks each crossbar output register whose port misses its budget by less than 10 ps of slack at SS
   (``ECO_SKEW_SLACK``) from the net above its leaf buffer, if the register's own inputs have at least
   80 ps (``ECO_SKEW_INPUT_SLACK``);
2. moves each macro clock buffer over the nearest M5 ground strap of the core grid;
3. repairs setup to 5 ps and hold to 10 ps (``ECO_SETUP_MARGIN``, ``ECO_HOLD_MARGIN``);
4. legalizes with every other cell locked, takes the wires off every net of a new, resized, moved or
   reclocked cell, global-routes, keeps the guides of those nets only, detail-routes, and places the fill
   cells again.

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

That flop was not changed. ``tile_eco.tcl`` now also routes again the nets of every cell within 1 um of a
changed cell; that version had not run through at this landing. So there is no ECO'd GDS, view or
sign-off run, and the tile's figures are still those of ``tile_budget``.

Not run
-------

The finishing stage, the views and sign-off on the ECO's database; flat timing with the moved registers.
The hold margin after routing and extraction is not known.
