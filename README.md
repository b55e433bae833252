# Churchill-CCX

Churchill-CCX is a processor complex of eight RV32I clusters in ASAP7 at 850 MHz. Each cluster interleaves four
hardware threads (THREADS, 4 to 8 accepted) cycle by cycle and issues one instruction per cycle whenever a thread
is ready. The clusters share a 32 KB direct-mapped cache that is split into eight banks by 32-bit word, and they
write each other's registers through a reserved address window, synchronized by scoreboard bits. A cluster and its
cache bank form one tile (`ccx_tile`), hardened once and placed eight times around a spine (`ccx_top`) that holds
the two crossbars, the line-fill queue, a 128-bit AXI4 memory port on its own 533 MHz clock, and a 64-bit router
port for configuration and events. The design is described in "Churchill-CCX specification", its ports in
"Churchill-CCX interface" and the review of the plan in "Churchill-CCX design review", all in doc/.

![routed tile](runs/ccx_tile_route.png)

The routed tile of the present flow after its ECO, run `tile_slvt_route` (commit 88026aa's flow). The routed top
of run `top_step_103`, with its detailed router's violations left in, is `runs/ccx_top_route.png`, and the placed
top of the present floorplan (run `top_tall_spine`) is `runs/ccx_top_place.png`.

## Targets

Timing is at the SS corner (0.63 V, 100 C), and hold also at FF. Figures come from the runs named in the last
column, whose records are in `runs/`, or from `signoff run signoff/ccx_tile.toml` (the tile's whole run on
`tile_slvt_route`, `runs/tile_slvt_route.rst`, the flow of this commit) and `signoff run signoff/ccx_top.toml`
(the top's whole run on `top_step_103`, `runs/top_route.rst`). Run `top_step_103` is branch `top-pass1`
(commits 372254a to 99d8ee0) on the views and GDS of `tile_budget`, and its detailed route was stopped after
three passes with 9,945 violations, so its timing figures are those of an unfinished route. The top of this
commit's flow (86.4 um spine, 594.216 x 329.94 um die, SLVT trunk and column roots) has run to its global route
and one detailed-routing pass with the tile's clock-tree views (`top_tall_spine`, `runs/top_spine.rst`). The
design is not signed off.

| target | limit | measured | run |
|---|---|---|---|
| core_clk, tile | 1.1765 ns, no negative slack | routed, sign-off extraction: internal paths pass; 37 of 253 crossbar outputs miss their 960 ps budget at SS by up to 13.2 ps (`rq_out_data[57]`), and hold at FF misses by 2.1 ps on 10 endpoints; signoff `slack` open (in `tile_eco_skew`, the flow before SLVT clock cells: 27 outputs, up to 13.4 ps, hold +4.6 ps) | `tile_slvt_route` |
| core_clk, top | 1.1765 ns, no negative slack | sign-off on the unfinished route: setup -88.3 ps on 249 endpoints, hold -50.6 ps at SS and -40.9 ps at FF; flat (both netlists and extractions): setup -98.3 ps at SS on 287 endpoints; the flow on this commit with the taller spine and the tile's clock-tree views: +0.133 ps after the tree's repair and +0.005 ps after the global route's, hold +5.0 ps (not routed) | `top_step_103`, `top_tall_spine` |
| placed timing within 5% of the period | WNS no worse than -59 ps at both levels | tile +63.4 ps, top no violation after the placement repair | `tile_place_4threads`, `top_place_scan_bound` |
| mem_clk | 1.8762 ns, no negative slack | not yet measured with a tree | |
| scan shift | 100 MHz (10 ns) on both clocks | tile: setup passes in shift mode (+5.38 ns), hold at FF misses by 2.1 ps as in functional mode; top: hold misses by 50.6 ps at SS in shift mode on the unfinished route | `tile_slvt_route`, `top_step_103` |
| router port | 470 ps input and output delay | set in the SDC; early check passes | `make ci` (`--early`) |
| memory port | 940 ps against mem_clk | set in the SDC; early check passes | `make ci` (`--early`) |
| utilization of the tile | 54% | 55.9% routed (signoff's figure, within 54% +/- 2); 58.2% in `tile_eco_skew` on the older, smaller tile | `tile_slvt_route` |
| channels between tiles | at most 10 um | 9.72 um (180 sites, whole M5 tracks) | top floorplan setting |
| top outline | about 2 to 1 | 594.216 x 329.94 um, 1.80 to 1, on this commit, with an 86.4 um spine (global route without overflow); 547.992 x 316.44 um, 1.73 to 1, in `top_step_103` | top floorplan setting, `top_tall_spine` |
| clock insertion delay | at most 595 ps, corner pin to any flop | routed flat, the old tree of `top_step_103`: 629.4 to 812.9 ps (not met); on the clock-tree estimates of this commit's flow: tile pins at 317.5 ps on average, the tile's registers 212.1 ps after its pin on average, the top's registers at 535.3 ps on average; the routed trunk of `top_step_103` came out about 60 ps over its estimate, part of it from the router taking its wide rule off (`runs/clock_insertion.rst`, `runs/top_spine.rst`) | `top_step_103`, `top_tall_spine` |
| clock skew | at most 100 ps | routed flat, `top_step_103`: 183.5 ps (not met); tile alone: 49.4 ps (signoff's figure); tile clock slew 60.3 ps at TT on 2 pins, over signoff's 60 ps | `top_step_103`, `tile_slvt_route` |
| SLVT cells | at most 28% | clock cells only (589 in the tile at its clock tree, about 2%); not yet counted on a routed top of this flow | `tile_wide_cts`, `tile_slvt_route` |
| static IR drop, flat | at most 3% per rail at 1.25 times the power-virus power | 3.36% on VDD and 3.11% on VSS (not met), from our own top analysis on `top_step_103` and the tile's sign-off map of `tile_eco_skew`, two different tile builds, so an estimate (`runs/top_ir.rst`) | `top_ir_step_103` |
| static IR drop, top | 2.0% at the workload's power | signoff's check stops on the locked limits (`ccx_top:ir`); our own analysis fed at the bumps (`scripts/top_ir.tcl`): 2.58% on VDD and 2.36% on VSS on `top_step_103` (not met); on the placed top of the taller spine, without extraction, 5.24% and 3.91%, most of it in the rails and via stacks under the line-fill clock gates and crossbar registers packed at the spine's centre (`runs/top_ir.rst`) | `top_ir_step_103`, `top_grid_study` |
| static IR drop, tile | 0.4% at the workload's power | 0.289% (1.82 mV) at 47.7 mW (met) | `tile_slvt_route` |
| synthesized cells, tile | at most 1.5 x 44,000 | 20,814 (THREADS = 4) | `tile_route` |
| placed instances per tile | planned 22,000 | 23,204 placed (`tile_place_4threads`); 25,750 placed cells in the routed tile by signoff's count (THREADS = 4, the smallest setting) | `tile_slvt_route` |
| synthesized cells, top's own logic | at most 1.5 x 36,000 | 42,455 (planned 18,000) | `top_step_103` |
| issue rate, power-virus workload | at least 6,000 per 1,000 cycles | 7,554 | bench `+test=workload` |
| issue rate, best run | at least 7,800 per 1,000 cycles | 7,895 | bench `+test=compute` |
| load latency | at most 11 cycles, issue to register write | 11 cycles | bench `+test=remote` |
| mutants | 85% of 30 and 70% of 20 in control | pass (top run: 3 survivors listed; tile run: 2) | `signoff run --only mutants` |
| coverage | 90% of lines and branches | 100% of lines and branches (tile run); the top's coverage check passes and runs in CI | `tile_budget` |
| sign-off | SIGNOFF PASS at every level | tile: FAIL on clock slew (60.3 ps against 60 ps, now in the pending list) and open on slack, every other check passed with DRC and LVS; top: its first whole run read FAIL only because the branch's older pending list still held rows for checks that now pass; open are routing, lvs, slack, clocks, electrical and levels, power and ir stopped on the locked limits, and drc was stopped after 70 of its 352 windows | `tile_slvt_route`, `top_step_103` |

## Build and test

```
make ci        # the test command: bench, coverage and mutants on both levels, tile flow through placement, floorplan check, early checks
make model     # Murphi model check of the line-fill protocol and the bank pipeline (outside CI)
make signoff   # rebuild every level from a clean checkout to GDS and run sign-off (hours)
```

`make signoff` runs `signoff` on the tile and the top, then the project's own checks of what `signoff` does not
measure: flat timing of both levels in both modes at SS and FF (`scripts/flat_timing.tcl`), flat clock insertion
and skew (`scripts/flat_clock.tcl`), the top's own IR drop fed at the bumps (`scripts/top_ir.tcl`, `make top-ir`),
which stands in for signoff's top IR check while the locked limits stop it, flat IR drop from the tile's and the
top's drop maps (`scripts/flat_ir.py`), the floorplan targets (`scripts/floorplan_targets.tcl`), a scan flush
through every chain (`scripts/scan_shift_sim.py`) and the four-state reset run in Icarus
(`scripts/four_state_sim.sh`). Each level's stages are also targets of their own (`ccx_tile-synth` to
`ccx_tile-final` and `ccx_tile-views`, `ccx_top-synth` to `ccx_top-final`). `ccx_tile-eco` and `ccx_top-eco` run
each level's ECO on its routed database, which the finishing stage then reads. The flow's runs are pinned to
`NUM_CORES` threads (4 by default). `make bump-sources` writes the top's IR feed points under the bumps
(`signoff/ccx_top.bumps.toml`, committed) from its floorplan, and is run by hand when the die or the M9 straps
change.

Results go to `build/`. The required tools are:

- OpenROAD-flow-scripts with its ASAP7 platform
- Yosys (with its built-in `read_slang`)
- Verilator
- Icarus Verilog
- KLayout
- rumur (Murphi model checker)
- Python 3 (reference model and test case generator)
- the `signoff` command, which is the project's sign-off tool

## Status

Not signed off. RTL freeze is declared at commit 7779d78 (`doc/plan.rst`, RTL freeze): from here on an RTL change
needs a reason from a report, a review or a failing test. Closed: the specification, the interface and review
table, the Murphi model check of the line-fill protocol and the bank pipeline, the full RTL, the reference model
and the self-checking bench (mutants and coverage above their bars, coverage in CI, every surviving mutant either
killed or listed as judged equivalent), THREADS set to 4 from the cell count, the tile of the present flow routed
to GDS with its ECO and a whole sign-off run in which every check but slack and clock slew passes (run
`tile_slvt_route`: DRC, LVS, IR 0.289%, utilization 55.9%), and the top routed to GDS once and run through a whole
sign-off (run `top_step_103`), on which the final netlist's checks (gatesim, equiv, rtl, structure, crossings),
placement, macros, grid, corners, parasitics and the timing constraints' checks pass. The top's IR drop, which
signoff cannot read (below), now has a stand-in of our own (`scripts/top_ir.tcl`).

Open:

- The tile's outputs and hold (`runs/tile_slvt_route.rst`). 37 of 253 crossbar outputs miss their budget by up
  to 13.2 ps and hold at FF misses by 2.1 ps on 10 endpoints; the ECO's estimate read +11.6 ps and +10.0 ps, and
  the routed tile came out about 25 ps worse on the outputs, as in `tile_eco_skew`. The request queue's 80
  output registers could not move up the tree, because they hang under its output gate. The ECO on this commit
  clocks that gate one buffer earlier, which its estimate reads as about 21 ps for those outputs, but the tile
  has not been routed again with it. Clock slew at TT is 60.3 ps on 2 pins, over signoff's 60 ps.
- The top's routing (`runs/top_route.rst`, `runs/top_spine.rst`). About 2,300 nets cross the middle of the
  first 64.8 um spine, and `top_step_103`'s detailed router left 9,945 violations after three passes there. The
  spine is now 86.4 um (die 594.216 x 329.94 um, 1.80 to 1) and the trunk's rule has double width only, since
  its double spacing kept the global router from converging; the global route then has no overflow, and the
  detailed router's first two passes left 32,944 and 6,643 violations (44,542 and 10,578 before), still mostly
  on M2 to M4; its third pass was stopped. The top has not been run with the routed tile's views.
- The top's power and IR checks stop on the locked limits: they give the four SRAMs' powers under the top's
  `[power]`, and the SRAMs are macros of the tile, not of the top's layout (`signoff/pending`, `ccx_top:power`
  and `ccx_top:ir`; signoff 1.6d gives the same message). Our own analysis reads 2.58% on VDD and 2.36% on VSS
  on `top_step_103`, over the top's 2.0%, and 3.36% and 3.11% flat at 1.25 times the power (an estimate from two
  tile builds). On the taller spine's placement it reads 5.24% on VDD, half of it in the rails and via stacks
  under the line-fill clock gates and crossbar registers packed at the spine's centre; the best M7 to M9 grid
  within the rules gives 4.32% (`runs/top_ir.rst`). The cells there need spreading or more vias to the rails.
- Timing of the top (`top_step_103`, unfinished route): setup -88.3 ps, hold -50.6 ps; flat timing -98.3 ps,
  flat clock 629 to 813 ps with 183.5 ps of skew. The present flow closes the top's setup after the tree and
  after the global route on estimates (+0.133 ps and +0.005 ps), not yet on a routed top.
- Five surviving mutants are judged equivalent by reasoning but not proved (`signoff/pending`, row
  `mutant_survivors`).
- The project's scripts on the routed top of `top_step_103` (`runs/top_route.rst`): the scan flush through all
  36 top chains and the tiles' chains and the four-state reset run pass on the final netlists; flat timing, flat
  clock, flat IR and the floorplan targets fail.
- `signoff/pending` lists every open item with its figure.
