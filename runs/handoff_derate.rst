Derated hand-off views, tried on the finished tile
==================================================

Run ``handoff_derate``. The hand-off check of ``runs/handoff_trials.rst`` failed on every bus of the tile
because the Liberty views leave out the derates. This run repeats trial ``handoff_tile_final`` on the same
finished tile (``6_final.odb``, ``6_final.spef`` and the views ``ccx_tile_slow.lib`` and
``ccx_tile_fast.lib`` that ``make ccx_tile-views`` wrote from it, all read in place), first as it stood and
then with every view moved by ``flow/scripts/view_derate.tcl``. Everything ran in a work folder outside the
build, on one core, with the recipes of ``flow/handoff.mk`` and ``HANDOFF_DESIGN`` set to ``ccx_tile``.

Cause
-----

``write_timing_model`` writes the same file with and without the constraints' ``set_timing_derate``
lines, and writes each arc from an ideal edge at the pin, with no driving cell. The level above derates
the view's clock-to-output arcs as it derates any cell's delay: at SS the check took
``evt_out_valid``'s table at 20.355 fF (the 10 fF load plus the pin's 10.355 fF) as 393.14 ps and timed
it as 412.80 ps, which is 1.05 times as much. It does not derate a setup or hold arc, so those hold the
tile's own data path and clock tree without a derate. The input ``rq_in_data[35]`` (rising, setup at SS)
shows the parts:

==================================================================  ==========
setup arc of ``rq_in_data[35]``, rising, SS                          ps
==================================================================  ==========
as written, and from an ideal edge on the layout                     200.81
with the derates, still from an ideal edge                           226.63
as sign-off times it (derates and BUFx4 drivers on data and clock)   218.40
less the BUFx4 into the view's data pin (9.56), plus into its clock
pin (23.07), since the level above counts both                       231.90
==================================================================  ==========

The driver delays come from a timer session on the view itself (the view as a macro, the constraints'
driving cell, the derates), because the level above drives the pin capacitance alone and not the tile's
wiring. Into the tile's RC net the same cell takes 20.6 ps on the clock at SS (early), against 23.1 ps into
the view's 12.79 fF, and with that figure the check still read up to +4.2 ps optimistic on the inputs.

Two OpenSTA behaviours were tried and did not help. A second ``rising_edge`` group on ``evt_out_valid``,
100 ps earlier, changed neither the min nor the max arrival at the port (380.83 and 438.30 ps), so the
timer keeps the first of two alike and an output can have one arc only. Library ``ocv_derate`` groups
(1.5 late, 0.5 early, as ``default_ocv_derate_group`` and as the cell's ``ocv_derate_group``) changed no
arrival or required time either.

Fix
---

``flow/scripts/view_derate.tcl`` reads the routed tile and its parasitics, times every pin of the view
from a delay of 0 at the clock pin, first as ``write_timing_model`` did (no derate, ideal edges) and then
as sign-off does, and writes each arc at sign-off's figure. It stops unless the first pass gives the view's
own figure for every check arc (within 0.05 ps; on the tile it gave all 964 within 0.001 ps). Setup and
hold arcs take the worst figure over the tile's endpoints with the derates and drivers, less the driver
delays into the view's pins. Output tables stay nominal and move by a constant to the clock-to-output
behind the clock's driver at the constraints' load. Since each output has one arc, the slow and typical
views follow the latest path and the fast view the earliest. The step then reads its own view back, with
OpenSTA and with its own reader, and stops if any table differs from the figure meant.
``flow/handoff.mk`` runs it for the five views that the hand-off collects (key ``derate.key``) and
collects the moved views.

The moves at SS were +14.9 to +32.6 ps on setup arcs, +7.8 to +23.9 ps on hold arcs and +4.6 to +17.7 ps
on output tables. At FF they were +8.3 to +18.0, +5.3 to +11.1 and -13.0 to +3.1 ps (the earliest path).
The shift views moved as the functional ones.

Commands
--------

The SDC sessions and shift views as in ``runs/handoff_trials.rst``, then for each view, for example::

    DERATE_DESIGN=ccx_tile DERATE_SDC=constraints/ccx_tile.func.sdc DERATE_LIB_FILES="$SLOW_LIB_FILES (mended)" \
    DERATE_ODB=.../6_final.odb DERATE_SPEF=.../6_final.spef DERATE_VIEW=.../ccx_tile_slow.lib \
    DERATE_OUTPUT=WORK/ccx_tile_slow.lib DERATE_OUTPUT_ARC=late DERATE_WORK=WORK/derate_func_slow \
    DERATE_REPORT=WORK/derate_func_slow.txt FLOW_HOME=/opt/orfs/flow \
      taskset -c 13 openroad -exit -no_splash -threads 1 flow/scripts/view_derate.tcl < /dev/null

and ``scripts/handoff_check.tcl`` in ``sta`` for setup at SS and hold at FF in each mode, unchanged. A view
took 3 to 4 minutes on one thread, of which about 50 s is each pass over the inputs.

Results
-------

The check's difference (hand-off slack less sign-off slack, positive being optimistic) by kind of port,
before and after. The shift mode gave the same figures as the functional mode in both runs.

======================  ======================  ======================
                        views as written        views derated
======================  ======================  ======================
inputs, SS setup        +15.3 to +29.8 ps       +0.0 to +0.0 ps
inputs, FF hold         +5.9 to +8.7 ps         +0.0 to +0.1 ps
outputs, SS setup       +4.9 to +11.3 ps        +0.0 to +0.0 ps
outputs, FF hold        +1.5 to +12.0 ps        -0.1 to +0.0 ps
check, both modes       FAIL (exit status 1)    PASS (exit status 0)
======================  ======================  ======================

For example, before and after::

    FAIL  rq_in_data               98.1        127.9  +29.8 ps
    PASS  rq_in_data               98.1         98.1  +0.0 ps
    FAIL  lf_done_word             83.9         95.9  +12.0 ps
    PASS  lf_done_word             83.9         83.9  +0.0 ps

The step's own check was run once on a bad input, the slow view already moved, given again as the view
to move. It stopped after 1 min 30 s with exit status 1 and wrote no view::

    Error: view_derate.tcl, 312 cfg_in_valid hold_rising rise: 120.705 ps in .../ccx_tile_slow_moved.lib,
    but 110.457 ps on this layout from an ideal edge

Open points
-----------

The single arc of an output cannot be right for both checks at one corner. Timed off its corner with the
hand-off SDC, the slow view's outputs read 16.8 to 23.7 ps optimistic for hold at SS and the fast view's
8.8 to 13.9 ps optimistic for setup at FF, beyond the shift of 71.4 and 85.7 ps that the hand-off SDC's
arrivals give every bus there. Neither is a corner at which the contract signs off.

An output table is exact at the constraints' load only. It keeps the slope of ``write_timing_model``'s
table, which leaves out the tile's output wiring.

Not run: the routed complex, which this build does not hold yet, so ``make handoff`` itself and the top's
reset bounds (``set_max_delay -ignore_clock_latency``), which the tile does not have. The step stops if the
top's view does not reproduce from an ideal edge, but whether its reset arcs do was not tried. The typical
view was moved but has no sign-off figures to be checked against.
