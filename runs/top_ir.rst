Top IR drop of our own (``top_ir_step_103``)
=============================================

signoff stops the top's power and IR checks on the locked limits, which give the four SRAMs' powers under the
top's ``[power]`` although the SRAMs are macros of the tile::

    OPEN  power        0 of 1 items passed, 434 s
            error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero

The same message came back with signoff 1.6d on run ``top_step_103``'s database. So the top's drop and the flat
drop (``scripts/flat_ir.py``), which needs the top's map, had never been read. ``scripts/top_ir.tcl`` (``make
top-ir``) now stands in for the top's IR check. It is a static analysis in OpenROAD's psm on the routed top,
fed at the bump points of ``signoff/ccx_top.bumps.toml``, in which each tile draws the power of the tile's own
sign-off run and the top's cells the power that OpenSTA gives them at one toggle of every signal pin a
``core_clk`` cycle (the crossbars' data under the workload's alternating patterns). It writes both rails' maps
for ``flat-ir`` and fails over the top's 2.0%.

Found while writing it: psm adds a power set with ``set_pdnsim_inst_power`` to the one that OpenSTA gives a
standard cell, rather than replacing it. A first version that set every cell's power counted it twice (4.7%),
so only the tiles get a power of their own, and the drops are scaled after the solve, which is exact for a
static analysis.

Figures on ``top_step_103`` (old die, 547.992 x 316.44 um, feed points regenerated for it):

=======================  ======================================  ======================================
                         VDD                                     VSS
=======================  ======================================  ======================================
at the workload's power  16.28 mV, 2.58% (335.7, 189.3 um)       14.87 mV, 2.36% (339.9, 189.5 um)
at 1.25 times            20.35 mV, 3.23%                         18.59 mV, 2.95%
top's cells alone        14.26 mV at the router port (26.6, 152)  11.67 mV
=======================  ======================================  ======================================

The power is 485.0 mW: 107.8 mW in the top's cells (62 mW at OpenSTA's default activity) and 47.16 mW in each
tile. At the worst VDD node 11.7 of the 16.3 mV come from the top's own cells in the spine's middle. Both rails
are over the top's 2.0%, and ``flat_ir.py`` on these maps and the tile's sign-off maps of ``tile_eco_skew`` reads
3.36% on VDD and 3.11% on VSS, over 3% (two different tile builds, so an estimate). One run takes about 8 minutes
and 3.8 GB.

Seen to fail: a feed-point line without its comma (``cannot parse``), the new die's points on the old database
(``lies on no VDD strap of M9``), an unset tile power and a missing Liberty file.

Not covered: psm draws each tile's current at the tile's centre, tied to the middle of every M6 pin strap,
which is pessimistic along a strap and evens out the straps; bump and package resistance, decap and dynamic
drop are left out; ``mem_clk`` logic is counted at ``core_clk``'s rate; the tile's 47.16 mW holds 44.1 mW of
macro power from its sign-off run, where the plan gives 20.2 mW of SRAM power a tile.
