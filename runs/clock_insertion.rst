Flat clock insertion: where it goes, and what SLVT clock cells would give
=========================================================================

The specification caps the clock's insertion delay from the corner pin to any flop at 595 ps, with 100 ps
of skew (Churchill-CCX requirements, clock section). The plan gives 300 ps to the top's trunk and 200 ps to
the tile. These figures are read at SS on the databases named, with ``scripts/clock_whatif.tcl`` (commands
in its header) and with the clock-tree stage's own lines; no layout here is routed at the top, so the top's
figures are placement estimates.

Where the delay goes
--------------------

* The routed tile of ``tile_budget``, on its extraction, clocks its 4,491 registers and macro pins
  224.3 to 308.1 ps after its clock port (mean 261.3 ps). That counts the BUFx4 that the constraints put
  on the port (about 25 to 28 ps), which the flat design does not have. The latest sinks are the SRAM and
  register-file macros' clock pins (298 to 308 ps); the earliest registers are the execute stage's.
* The top's trunk of run ``top_step_103`` (16 BUFx16f in LVT, stages of at most 85 um) reaches the eight
  tile clock pins at a mean of 435.2 ps with its wires estimated at M5's resistance and capacitance, and at
  394.1 ps at half M5's resistance and 1.1 times its capacitance, which stands for its rule of twice the
  width and spacing. The tree stage's own balancing line reads 370.5 ps for the same pins
  with the same wire values (``4_1_cts.log``, FLW-0954); the 23.6 ps between the two readings has not
  been traced.
* On the same estimate the top's own registers are clocked 535.6 to 736.3 ps after the pin, most of them
  between 620 and 680 ps. The latest are the return crossbar's output registers for tile 4, at the west
  end of the spine, about 200 um from the register tree's root at the centre.

So with the routed tile's 196 to 280 ps from its pin, the tiles' sinks would lie at about 566 to 674 ps
at the top's 370 to 394 ps, over the cap, and the top's own registers reach beyond them. The trunk is
about 70 to 95 ps over its 300 ps budget and the tile about 11 ps over its 200 ps mean.

What-if: SLVT clock cells
-------------------------

``scripts/clock_whatif.tcl`` swaps cells in memory and reads the same extraction or estimate again:

+---------------------------------------------------------------+--------------------------------------+
| change                                                        | figure at SS                         |
+===============================================================+======================================+
| tile: the 619 LVT buffers and inverters on its clock nets     | sinks 196.6 to 265.8 ps (mean 227.7) |
| in SLVT (``tile_budget``, extraction)                         | against 224.3 to 308.1 (mean 261.3); |
|                                                               | setup -1.37 ps against -4.88         |
+---------------------------------------------------------------+--------------------------------------+
| top: trunk of SLVT BUFx16f, wires at its rule on M5           | tile pins 338.0 ps against 394.1     |
+---------------------------------------------------------------+--------------------------------------+
| top: trunk of LVT BUFx16f, wires at its rule on M7            | tile pins 356.9 ps                   |
+---------------------------------------------------------------+--------------------------------------+
| top: trunk of SLVT BUFx16f, wires at its rule on M7           | tile pins 305.8 ps                   |
+---------------------------------------------------------------+--------------------------------------+

With both changes and the trunk on M4 and M5 as the router now puts it (its guides in ``top_route`` lay on
M1 to M5, mostly M4), the tiles' sinks would lie at about 338 + 169 to 238 = 507 to 576 ps, under the cap;
the swap of the cells is about 34 ps in the tile and 56 ps in the trunk. The timing of the cells was read
from the kit's SLVT INVBUF Liberty; no layout was changed, so the figures leave out any change of place
or size that a new clock tree would make.

In the flow
-----------

The changes are now in the flow (commits 1e16055, 8158ff9 and 00b130d), and three runs took them to the
clock tree. None is routed, so these are the tree stage's estimates.

* ``tile_wide_cts``: the tile on its new outline (133.272 x 119.61 um), with its clock buffers and
  inverters swapped to SLVT after the tree (589 cells). From the port's driving cell the registers' mean
  arrival is 212.3 ps and the latest macro pin 277.3 ps, against 246.4 and 323.8 ps at the same stage of
  the LVT tree that ``tile_eco_reroute`` was routed from (M5's values on the clock wires, ``4_cts.odb``).
* ``top_column_roots``: the top on its old outline with the views of ``tile_eco_reroute``, a trunk of SLVT
  BUFx16f, the trunk's wires read at half M6's resistance, and a register root beside each column's tap.
  The flow's balancing lines read::

      tree built: registers 510.5 ps (roots 289.3 ps), tile pins 302.1 ps, tile latency 212.1 ps, offset -3.7 ps
      leaves balanced: registers 517.7 ps (roots 289.3 ps), tile pins 302.2 ps, tile latency 212.1 ps, offset 3.4 ps

  With every clock wire at the trunk's values, 144 of the 12,124 registers still lay over 595 ps, up to
  695 ps. They were the return crossbar's output registers for tiles 5 and 6, whose ICGx1 output gates
  stood at one end of their group, placed in name order, and took 136 ps to drive their trees.
* ``top_gate_moves``: as ``top_column_roots``, with each output gate moved to the centre of its group and
  every other clock gate moved to its registers (107 gates, up to 107 um). The latest register then lies at
  592 ps on that estimate (median 548 ps), and at 663 ps (median 605 ps) with every clock wire at M5's
  values, which is pessimistic for the trunk. The tile pins read 312 to 321 ps on the first estimate.

With the SLVT tile's 252 ps from its pin to the latest macro pin (277 ps less the port's driving cell),
the tiles' latest sinks would lie at about 565 to 575 ps, and the top's registers at up to about 592 ps:
both under the 595 ps cap on these estimates, with little to spare. The routed figures will differ, and the
flat script (``scripts/flat_clock.tcl``) has to read them on a routed top built this way.

Routed, the old tree
--------------------

The flat script read the routed top of ``top_step_103`` (the tree before these changes, and a route left with
9,945 violations) with the tiles of ``tile_budget``: core_clk reaches its sinks at 629.4 to 812.9 ps, with
183.5 ps of skew. The tiles' sinks lie at 629 to 722 ps, so the routed trunk reaches the tile pins at about
433 ps, which is the M5 estimate above and about 60 ps over the tree stage's own balancing figure. The top's
registers lie at 644 to 813 ps. If the new tree routes with the same error over its own balancing figure
(302 ps), the SLVT tile's latest sinks would come to about 362 + 252 = 614 ps, over the cap, so the margin
on the estimates is not enough yet.

Not done, and why
-----------------

* No level has been routed with these changes, so no figure above is a sign-off figure.
* The router keeps the clock nets above the leaves on M6 and M7 (``top_pre_grt.tcl``); that was read
  from the guides of ``top_step_103``, where those nets used the platform's lowest clock layer, M4. It has
  not been seen on a global route of its own.
