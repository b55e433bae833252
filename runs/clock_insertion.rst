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

Not done, and why
-----------------

* Neither change is in the flow yet. Each needs the SLVT library in the level's flow (the platform loads
  only the threshold voltages of ``ASAP7_USE_VT``), kept from the logic by the flow's dont-use list, and
  so a new run of both levels from synthesis. The top's run ``top_step_103`` was already past its
  placement when these figures were read.
* The top's own registers are not covered by either change: their spread (535.6 to 736.3 ps on the
  estimate) comes from one register-tree root at the centre of the spine. The plan's symmetric branches
  to the register groups would give each group a root near its tile. That is not written yet.
* The router cannot be told to keep the trunk on M6 and M7 net by net; the M7 rows above are what-ifs.
