The hand-off SDC and its check, tried on the tile and on the top's clock tree
=============================================================================

Runs ``handoff_tile_final``, ``handoff_tile_route``, ``handoff_tile_cts`` and ``handoff_top_cts``. Before the
complex is routed again, the hand-off method was tried on the tile, whose constraints count their port budgets
from the mean register arrival in the same way, and on the top's clock-tree stage. All four runs read one rebuild
from an empty build folder with this commit's flow and RTL (run tile_held_events and the top of top_held_events), on 3 threads:

* ``handoff_tile_final``: the finished tile (``6_final.odb``, ``6_final.spef``) and the views that
  ``make ccx_tile-views`` wrote from it, through the recipes of ``flow/handoff.mk`` with ``HANDOFF_DESIGN`` set
  to ``ccx_tile`` and the tile's folders in place of the complex's, in a work folder outside the build.
* ``handoff_tile_route``: the route stage's database before the ECO rounds (``5_route.odb``) with the first ECO
  round's extraction (``5_4_eco.spef``), and views written from it by ``flow/scripts/views.tcl``.
* ``handoff_tile_cts``: the tile's clock-tree stage with placement parasitics, and views written from it.
* ``handoff_top_cts``: the top's clock-tree stage (``4_cts.odb``, on the finished tile's views) with placement
  parasitics, and views written from it.

Each mode's SDC sessions ran the fast corner and then the slow one, for example::

    HANDOFF_DESIGN=ccx_tile HANDOFF_MODE=func HANDOFF_CORNER=slow HANDOFF_LIB_FILES="$SLOW_LIB_FILES" \
    HANDOFF_ODB=.../6_final.odb HANDOFF_SPEF=.../6_final.spef HANDOFF_SDC=constraints/ccx_tile.func.sdc \
    HANDOFF_RESULTS=WORK HANDOFF_OUTPUT=WORK/ccx_tile_func.sdc HANDOFF_MAX_FIGURES=WORK/ccx_tile_func_slow.figures \
    HANDOFF_MIN_FIGURES=WORK/ccx_tile_func_fast.figures FLOW_HOME=/opt/orfs/flow \
      openroad -exit -no_splash -threads 3 flow/scripts/handoff_sdc.tcl

and ``scripts/handoff_check.tcl`` then ran in ``sta`` for setup at SS and hold at FF in each mode. An SDC
session took about 30 s on the tile and 42 to 45 s on the top.

What the hand-off SDC holds
---------------------------

In ``handoff_tile_final`` the reference registers were ``u_bank.u_return_queue.g_entry[0].value[31]`` at SS,
reached 191.0 ps (early) and 227.5 ps (late) after the clock pin, and
``u_cluster.u_request_queue.g_entry[2].word[69]`` at FF, 119.6 and 141.8 ps. The mean over the tile's 4,481
registers was 209.3 ps at SS and 130.7 ps at FF. The generated SDC keeps the comments of the signed-off one
and writes, for example::

    set_output_delay -clock core_clk -max 732.5 [get_ports {rq_out_valid rq_out_data[*]}]
    set_input_delay -clock core_clk -max 777.5 [get_ports {rq_in_valid rq_in_data[*] rq_out_credit}]
    set_input_delay -clock core_clk -min 119.6 [get_ports {rq_in_valid rq_in_data[*] rq_out_credit}]

that is 960 - 227.5, 550 + 227.5 and 0 + 119.6 ps. The SRAM derates, which name library cells inside the
tile, are left out.

In ``handoff_top_cts`` ``core_clk`` reached its reference register (in the request crossbar's input buffers)
534.5 and 622.7 ps after the pin at SS and 364.3 and 421.3 ps at FF, and ``mem_clk`` its own (in the read-beat
FIFO) 292.5 and 340.8 ps at SS and 176.9 and 204.3 ps at FF. The router port's input delays came out as
1,092.7 ps (-max) and 364.3 ps (-min), its output delays as -152.7 and -364.3 ps. Each reset bound was split by
clock: ``core_rst_n`` to ``mem_clk`` at 948.0 ps and to ``core_clk`` at 654.6 ps, the synchronizer flops being
clocked 228.5 and 521.9 ps after their clock pins. The tile outputs that the signed-off constraints tie off are
left out.

What the check found
--------------------

The check failed in both modes of every run. On the finished tile every timed bus failed, each with the model
optimistic against sign-off. The table gives the hand-off slack less the sign-off slack by kind of port:

==========================  ======================  ======================  ======================
                            tile final              tile route              top, clock tree
==========================  ======================  ======================  ======================
inputs, SS setup            +15.3 to +29.8 ps       +14.7 to +30.7 ps       +17.0 to +43.4 ps
inputs, FF hold             +5.9 to +8.7 ps         +5.9 to +8.9 ps         +10.8 to +22.6 ps
outputs, SS setup           +4.9 to +11.3 ps        +4.9 to +11.5 ps        -33.8 to -1.5 ps
outputs, FF hold            +1.5 to +12.0 ps        +1.0 to +9.7 ps         +15.3 to +29.9 ps
resets, SS setup                                                            +43.1 and +62.8 ps
==========================  ======================  ======================  ======================

The figures are those of the functional mode. The shift mode gave the same for the buses timed in both modes,
and the top's ``scan_in`` and ``scan_out``, timed for setup in the shift mode only, came out at +55.9 and
-0.4 ps. On the top's clock tree three output buses passed, where the two faults of the outputs below cancel.
``scan_en`` is held constant in both modes and is timed on neither side.

None of this comes from the hand-off SDC. The worst input of ``handoff_tile_route``, ``rq_in_data[35]`` into
the address of ``u_bank.u_sram0``, takes 370.9 ps from the port at SS in sign-off, late-derated, against a
clock that reaches the SRAM 195.2 ps after the pin, early-derated. The model's setup arc holds both without a
derate, and 5% of the two is about 28 ps of the 30.7. ``write_timing_model`` writes the same file with and
without the constraints' ``set_timing_derate`` lines (``cmp`` finds no difference), so every setup and hold arc
of an input is nominal. On the top the insertion is near 580 ps, and 5% of it alone is 29 ps. The reset bounds
are setup arcs too: ``mem_rst_n`` takes 894.4 ps from the south edge to ``u_reset.u_mem_in_mem.stage1`` at the
clock-tree stage, 5% of which is 45 ps. The level above derates the model's clock-to-output arcs as it derates
any cell, which leaves the outputs close. What remains there is the clock pin: the model is written without the
driving cell, so the tile's first clock buffer (``delaybuf_10_core_clk``) sees an ideal edge and takes 15.3 ps
at SS, against 21.6 ps behind the driving cell's 59.7 ps slew in sign-off, and the registers are clocked about
7 ps early. At hold the single arc of each output, from its slowest path, adds to that.

In ``handoff_tile_cts``, 13 of the 16 output buses came out 28.6 to 31.6 ps pessimistic at SS, and on the top's
clock tree the outputs up to 33.8 ps. With placement parasitics, ``write_timing_model`` counts the constraints'
``set_load`` of 10 fF into every output arc (``lf_miss_valid``: 401.5 ps at the table's first load with it,
364.6 ps without). With extracted parasitics it does not, and the routed tile's model is the same either way.

A first version of the generator took the reset bounds' latency from the clock's ideal edge, which counts the
driving cell of the clock port (55.7 ps on ``mem_clk`` at the top's clock tree), while the bound ignores it in
the level above. It now counts from the port's loads.

The check fails on a bad hand-off SDC as well (``handoff_tile_route``, functional mode, setup at SS). With the
request crossbar's output budget moved from 960 to 1,020 ps (its -max delay from 736.0 to 796.0 ps),
``rq_out_data`` went from +5.2 to -54.8 ps and ``rq_out_valid`` from +6.5 to -53.5 ps, every other bus
unchanged. At a tolerance of 35 ps, wide enough for the tile's models, the unchanged SDC passed (exit status 0)
and the changed one failed on those two buses (exit status 1). An SDC line with an unknown option stopped the
check with ``Error 562: ... set_input_delay -bogus is not a known keyword or flag``, and a missing SDC with
``missing or empty input``, both with exit status 1.

What follows
------------

The tolerance stays at 5 ps, so ``make handoff`` fails until the models carry the derates and a driven clock
edge. That is work on ``flow/scripts/views.tcl``, whose output the top's flow also reads: the tile's model has
the same nominal input arcs inside the top, where only flat timing sees past them. Not run: the routed complex,
which does not exist in this build yet, the collection of its files, and the typical corner.
