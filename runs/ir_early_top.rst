Early top-grid IR drop at SRAM power
====================================

The top carries the eight tiles' supply from the bumps down to the tiles' M6 straps through its own M7,
M8 and M9 straps. The specification gives the top 2.0% of static drop at the workload's power (12.6 mV
at 0.63 V, SS). Before the tile is final we check the planned grid at SRAM power alone. The bumps are a
50 um array with VDD and VSS alternating by column, and each bump is a 16 um pad that feeds its rail
along that rail's own M9 straps under the pad.

How it was run
--------------

``scripts/ir_early_top.tcl`` runs in OpenROAD from the repository root::

    openroad -exit -no_splash -threads 4 scripts/ir_early_top.tcl

It writes its voltage files and picture to ``IR_RESULTS`` (by default ``build/scratch/ir``). It reads the
placed top (``3_place.odb``, whose grid is the floorplan's) and takes the macro positions
from the placed tile. Each macro's power from the specification's limits (fakeram_256x64 2.4 mW,
fakeram_256x128 4.0 mW, fakeregfile_128x64 3.0 mW, fakeram7_64x21 0.6 mW, so 20.2 mW a tile and
161.6 mW in all) is shared evenly between the crossings of the top's M7 straps with the tile's M6 pins
above that macro. These crossings are modelled as small sink cells. There are 1,408 sinks on VDD and
1,360 on VSS. psm (``analyze_power_grid``) then solves each rail with the bumps as voltage sources.

We disconnect the tile instance itself. psm would otherwise join all of a tile's pins at one node, which
shorts the tile from edge to edge and hides the drop between macros. The tile's own M6 straps are
therefore not in the model, which is pessimistic for the top. Their drop belongs to the tile's 0.4%.

The bump array is centred on the die: 11 columns by 7 rows, with the first column at x = 27.72 um and
VSS in the west column. That gives VSS 42 bumps and VDD 35 (one per 5,000 um2). Std cells draw nothing.
The platform gives M8 and M9 no resistance, so we used signoff's 0.4 ohm per square for both. The
extraction rules give 0.34 and 0.36 ohm per square at the minimum width (8.4e-3 and 8.9e-3 kohm/um),
and we did not run those. Note that ``set_layer_rc`` in a session without Liberty takes SI units and
makes the layers almost ideal, so the script sets the sheet resistance on the layers instead.

The script fails (exit 1) if a bump has no strap of its own rail under its pad, if the sinks do not add
up to the SRAM power, if psm writes no voltage for a sink, or if a rail's worst sink drop is over the
limit (``ir_drop_pct`` in the limits, or ``IR_LIMIT_PCT``). It writes the drop map of the worst rail
on M7.

Results
-------

The grid as built cannot be fed by the planned bumps. Its M9 straps alternate VDD and VSS every 25 um,
so a 50 um array with alternating columns lands every column on straps of only one rail. The centred
array finds no strap of its own rail under any pad::

    VDD: 35 bumps, 35 with no VDD strap under the pad
    VSS: 42 bumps, 42 with no VSS strap under the pad
    IR EARLY FAIL: 35 of 35 VDD bumps have no VDD M9 strap under the pad; 42 of 42 VSS bumps ...

In an earlier run the array was shifted onto the westmost M9 strap. VSS then read 11.2 mV (1.78%) from
42 bumps, and VDD still had no feed at all.

We then rebuilt the grid in a scratch copy with ``pdngen`` and ran the same script on it, with
``IR_TOP_ODB`` pointing to that copy:

* Grid B: two 1.6 um M9 straps 6 um apart under each bump column, so each rail has columns 100 um apart
  and carries its own bumps. M8 is unchanged.
* Grid C: grid B with M8 at 2.0 um width (the layer's maximum) and 1.0 um spacing on a 6 um pitch, in
  place of 1.6 um on 10 um.

========  =======================  =======================  ======================================
grid      VDD worst                VSS worst                verdict at 2.0% (12.6 mV)
========  =======================  =======================  ======================================
as built  no feed                  no feed                  fail
B         24.75 mV (3.93%)         9.81 mV (1.56%)          fail (VDD)
C         13.27 mV (2.11%)         6.12 mV (0.97%)          fail (VDD, 0.67 mV over)
========  =======================  =======================  ======================================

The lines for grid C::

    IR VDD: worst drop 13.27 mV (2.107% of 0.63 V) at (544.2160 5.0430) um, limit 12.60 mV (2.00%): FAIL
    IR VSS: worst drop 6.12 mV (0.971% of 0.63 V) at (370.3600 300.2130) um, limit 12.60 mV (2.00%): pass

psm's own report agrees (VDD "Worstcase IR drop: 1.33e-02 V", "Percentage drop: 2.11 %").

.. image:: ir_early_top.png

The map (VDD, grid C, M7) shows where the drop comes from. Eleven columns fit on the 555 um die, so the
rail with the odd columns (VDD here) has five, and its outer columns are 78 um from each die edge. The
edge strips are fed sideways through M8 alone, because M9 and M7 run north to south. The worst point is
the register-file macro in the south-east corner of u_tile7. Away from the edge strips (x from 100 to
455 um), VDD reads at most 7.2 mV.

The 2.0% share therefore does not hold at SRAM power alone on the planned bump array. With grid C, VSS
leaves 6.5 mV for the logic. VDD leaves none and is 0.67 mV over at its edge strips, although away from
them it would leave 5.4 mV.

Grid change
-----------

The M9 straps must follow the bump columns. We propose this in place of the present M8 and M9 stripes,
for the centred array on the present die (the offsets move with the die width)::

    add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
    add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 48.4 -pitch 100.0 -offset 22.56
    add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 48.4 -pitch 100.0 -offset 28.56

M8 is then at its widest, so the grid alone cannot clear the edge strips. They need a bump array with
an even number of columns, so that each rail has a column near one die edge. At a 50 um pitch, 12
columns need a die at least 566 um wide (11 um more than now). Extra bumps of the short rail along both
edges would also serve. The tile's outline is also changing: the placed tile is now 125.064 um wide
against the 130.248 um in the top's LEF. A die about 21 um narrower would bring the edge strips to about
67 um. This run should be repeated on that floorplan.

What this rests on and what was not checked
-------------------------------------------

* Every figure is an estimate. It uses SRAM power alone, as given by the specification. The SRAMs have
  typical-only views, and no logic power is included.
* The macro positions come from the tile's current placement, which is 125.064 um wide. The top still
  places the 130.248 um abstract, so the east macros are up to 5 um off in the top's frame. The script
  prints a warning for this.
* Grids B and C exist only as scratch databases. They were not checked for DRC (M8 wide-metal spacing,
  V7 and V8 cut spacing) and are not in the flow.
* Current density and via limits were not checked, because ASAP7 has no DCCURRENTDENSITY.
* The tile's own drop (its 0.4%) is not included.

Rerun on the committed grid
---------------------------

We put grid C into ``flow/scripts/top_pdn.tcl``, with the M9 offsets moved to the narrower die of the
four-thread tile (534.546 um, first bump column at x = 17.27 um), placed the top again and ran the
script on that database::

    VDD: 35 bumps, 0 with no VDD strap under the pad
    VSS: 42 bumps, 0 with no VSS strap under the pad
    IR VSS: worst drop 6.32 mV (1.004% of 0.63 V) at (256.9600 300.2130) um, limit 12.60 mV (2.00%): pass
    IR EARLY FAIL: VDD drops 13.95 mV, over 12.60 mV

Every bump now feeds its own rail. VDD reads 2.21% and VSS 1.00% at SRAM power alone, and the worst VDD
point is again the south-east corner of u_tile7, where the nearest VDD column is furthest away (the
picture above is this run). The top's share therefore still misses on VDD before any logic power is
added. The grid cannot close it alone, since M8 is at its widest. The remedies are a bump decision
(bumps of the short rail along the east and west edges, or twelve columns on a wider die) or a new
split of the 2.4% between the levels after the first full IR run at both levels. Both belong to the
first full pass.


Rerun on the present floorplan
------------------------------

Run ``ir_early_top_m5_cut``: the same script, unchanged, on the placed top of run ``top_m5_cut`` (commit
506d0f6's flow: the 594.216 um die, 42 bumps of each rail) with the placed tile of the same build, on 2
threads::

    openroad -exit -no_splash -threads 2 scripts/ir_early_top.tcl

Its lines::

    VDD: 2376 sinks, 161.6 mW over 8 tiles
    VSS: 2304 sinks, 161.6 mW over 8 tiles
    VDD: 42 bumps, 0 with no VDD strap under the pad
    VSS: 42 bumps, 0 with no VSS strap under the pad
    IR VDD: worst drop 4.97 mV (0.790% of 0.63 V) at (411.6900 3.6930) um, limit 12.60 mV (2.00%): pass
    IR VSS: worst drop 12.22 mV (1.940% of 0.63 V) at (585.5280 325.8630) um, limit 12.60 mV (2.00%): pass
    IR EARLY PASS

psm's own report agrees (VDD "Percentage drop : 0.79 %", VSS "1.94 %"). At SRAM power alone both rails are
now inside the top's 2.0%. The rail with the odd column count has changed, so VSS is now the worse one, and
its worst point is the die's north-east corner, on the east edge strip of u_tile3 and u_tile7, which is
furthest from a VSS column (picture ``ir_early_top_m5_cut.png``, VSS on M7). VSS has 0.38 mV left there
for the logic. The full analysis on the routed, extracted top at the workload's power, with the logic
included (``scripts/top_ir.tcl``, run ``top_eco_round3``), reads 1.903% on VDD and 1.896% on VSS. That
analysis models the tile differently, so the two figures are not directly comparable.

.. image:: ir_early_top_m5_cut.png
