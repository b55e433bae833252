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

The grid on the taller spine (``top_grid_study``)
-------------------------------------------------

The same script, without extraction (placement estimates for the nets' loads), on the placed database of
``top_tall_spine`` (594.216 x 329.94 um, feed points regenerated for it). The top's cells draw 128.1 mW there,
and the grid of ``top_pdn.tcl`` reads 33.01 mV (5.24%) on VDD at (243.4, 147.2 um), a line-fill clock gate in the
spine's centre, and 24.64 mV (3.91%) on VSS. The voltage file gives only the cells' terminals, so the drop was
split by layer by making the layers nearly free of resistance one at a time, from M9 down (VDD, mV):

=======================================  ============================  ============
part                                     worst spine cell              ``u_tile7``
=======================================  ============================  ============
M9                                       6.05                          2.02
M8                                       6.11                          9.93
V8, V7, M7, V6                           0.66                          0.74
M6, V5, M5 (the tile: its M6 pins)       3.13                          3.02
V2 to V4 stacks to the rails             6.05                          0
M1 and M2 rails, V1                      11.01                         0
total                                    33.01                         15.71
=======================================  ============================  ============

In the spine's centre the 64 line-fill clock gates and the crossbar registers draw up to 43 uA/um2 in one
5.4 um square of the grid, against 4.7 uA/um2 on average over a tile, so half of the drop lies in the rails and
the via stacks between M5 straps 5.4 um apart. A tile's drop lies mostly in M8, whose straps are at their rule
limit (2.0 um wide, 1.0 um apart). The best grid of M7, M8 and M9 changes that keeps the rules (M7 at the tile
pitch over 24, a strap on either side of every tile's middle, and thirteen 2.0 um M9 straps 3 um apart over each
bump column) reads 27.24 mV (4.32%) on VDD and 20.54 mV (3.26%) on VSS, every tile under 2.0% (1.88% and 1.89%),
and 615 spine cells still over 12.6 mV, all at x = 175 to 400 um. Wider M9 straps read better but break the
2 um width limit. So the spine's centre needs its cells spread or more vias to its rails (M5 carries 8% of its
tracks in the global route), which has not been tried; the grid change is not in the flow yet.

After the clock tree (``top_grid_cts``)
---------------------------------------

The same grid of M7, M8 and M9, built on the clocked database of ``top_tall_spine`` (``4_cts.odb``, placement
estimates for the loads, feed points of that grid) reads 13.19 mV (2.09%) on VDD and 14.14 mV (2.25%) on VSS,
against 4.32% and 3.26% on the placed database. The top's cells draw 102.0 mW there (128.1 mW placed). Before the
tree, each line-fill clock gate drives its registers' whole clock net, and the power of that net's switching is
drawn at the gate, so 64 gates packed in the spine's centre drew the gated trees' power in a few grid squares;
after it, that power is spread over the leaf buffers beside the registers. A placed database therefore
overstates the spine's drop, and the top's drop is judged from the clock tree on. The worst points are now
placement repair buffers in the spine's lowest rows (``place22838`` at 222.0, 122.9 um on VDD; ``place22854``
at 367.4, 123.1 um on VSS); every tile reads under 12 mV (1.88%). The grid is in the flow from run
``top_pad_v7`` on, with its feed points regenerated (``make bump-sources``: 42 bumps a rail, 15 points a bump).


On run ``top_pad_v7`` (``top_pad_v7_ir``)
-----------------------------------------

The same analysis on ``top_pad_v7``'s global-route database (padded cells, the grid of M7 to M9 in the flow,
feed points of ``signoff/ccx_top.bumps.toml``), placement estimates for the loads. The flow connects the
supplies of the cells that the clock tree and the repairs add only in its later stages: 4,312 cells had no
VDD net there, and psm drew 0.4630 W against the 0.4816 W of the cells and tiles, which the script failed. On a
copy with ``global_connect`` run first (the top's cells 104.4 mW, 481.6 mW in all)::

    FAIL  VDD worst drop 13.198 mV (2.095% of 0.63 V) at place23379/VDD (221.5350, 123.3900), limit 2.00% (12.600 mV)
    PASS  VSS worst drop 12.245 mV (1.944% of 0.63 V) at u_linefill.taken_tag\[118\]$_DFF_P_/VSS (371.8710, 123.6600), limit 2.00% (12.600 mV)

Both worst points lie in the spine's lowest rows, 1.6 and 1.9 um above the bottom tiles (the spine spans
y = 121.77 to 208.17 um). The spine's lowest VDD strap on M6 is at y = 127.1 um, so the rows below it draw their current up the
0.12 um M5 straps from one side only, where the rows further up have a VDD strap on M6 within 2.7 um on either
side. VDD misses by 0.6 mV.

M5 at half the pitch (``top_m5_half``): the clocked database of ``top_pad_v7`` (``4_cts.odb``, supplies
connected), its grid rebuilt with M5 straps every 2.7 um instead of 5.4 um, everything else unchanged (on the
global-route database the rebuild stopped, PDN-0179, since the flow blocks M8 there for the routers). The same
database with the flow's grid read first::

    FAIL  VDD worst drop 13.213 mV (2.097% of 0.63 V) at place23379/VDD (221.5350, 123.3900), limit 2.00% (12.600 mV)
    PASS  VSS worst drop 12.243 mV (1.943% of 0.63 V) at u_linefill.taken_tag\[118\]$_DFF_P_/VSS (371.8710, 123.6600), limit 2.00% (12.600 mV)

and with M5 at 2.7 um::

    PASS  VDD worst drop 11.849 mV (1.881% of 0.63 V) at u_tile7/VDD (525.4200, 61.7430), limit 2.00% (12.600 mV)
    PASS  VSS worst drop 11.794 mV (1.872% of 0.63 V) at u_tile2/VSS (382.4280, 267.8130), limit 2.00% (12.600 mV)

The spine's worst point now lies under the tiles' (11.8 mV, the tile's current drawn at its centre from every
M6 pin strap, which is pessimistic). The flow takes M5 at 2.7 um from commit 5d17c51 on; the straps
take 12% of M5's tracks and twice as many via stacks to the rails in the spine, whose effect on the detailed
route has not been run. These are placement estimates; the drop on extracted wires is not known.
