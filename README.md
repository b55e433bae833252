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

The routed tile after both rounds of its ECO, run `tile_eco_hold10` (commit 30f9d01's flow), which passes sign-off. The routed top of run `top_step_103`, with its detailed router's violations left in, is
`runs/ccx_top_route.png`, and the placed top of run `top_pad_v7` (padded cells, commit b1b2d90's flow) is
`runs/ccx_top_place.png`.

## Targets

Timing is at the SS corner (0.63 V, 100 C), and hold also at FF. Figures come from the runs named in the last
column, whose records are in `runs/`, or from `signoff run signoff/ccx_tile.toml --record` (the tile's whole run on
`tile_eco_hold10`, `runs/tile_eco_rounds.rst`, commit 30f9d01's flow, built from an empty build folder on 14
threads) and `signoff run signoff/ccx_top.toml`
(the top's whole run on `top_step_103`, `runs/top_route.rst`). Run `top_step_103` is branch `top-pass1`
(commits 372254a to 99d8ee0) on the views and GDS of `tile_budget`, and its detailed route was stopped after
three passes with 9,945 violations, so its timing figures are those of an unfinished route. The top's flow
(86.4 um spine, 594.216 x 329.94 um die, SLVT trunk and column roots, padded cells) has run to its global route
and two passes of its detailed route with the routed tile's views of `tile_slvt_route` (`top_pad_v7`, commit
b1b2d90's flow, `runs/top_spine.rst`); the flow of this commit, with M5 straps 2.7 um apart, was run to the
end of its detailed route on the signed-off tile (`top_m5_half_route`, 420 violations left) and stopped in its ECO stage. The design is not signed off.

| target | limit | measured | run |
|---|---|---|---|
| core_clk, tile | 1.1765 ns, no negative slack | met: +5.2 ps at SS (crossbar output `rt_out_data[19]` against its 960 ps budget), hold +8.2 ps at FF and +31.6 ps at SS, in both modes (signoff `slack` passes) | `tile_eco_hold10` |
| core_clk, top | 1.1765 ns, no negative slack | sign-off on the unfinished route of `top_step_103`: setup -88.3 ps on 249 endpoints, hold -50.6 ps at SS and -40.9 ps at FF; flat (both netlists and extractions): setup -98.3 ps at SS on 287 endpoints. Run `top_pad_v7` (commit b1b2d90's flow, the routed tile's views): +0.071 ps after the tree's repair and +0.301 ps after the global route's, hold +5.04 ps (not routed) | `top_step_103`, `top_pad_v7` |
| placed timing within 5% of the period | WNS no worse than -59 ps at both levels | tile +63.4 ps, top no violation after the placement repair | `tile_place_4threads`, `top_place_scan_bound` |
| mem_clk | 1.8762 ns, no negative slack | not yet measured with a tree | |
| scan shift | 100 MHz (10 ns) on both clocks | tile: met in shift mode (setup +5.38 ns, hold +8.2 ps at FF, `tile_eco_hold10`); top: hold misses by 50.6 ps at SS in shift mode on the unfinished route | `tile_eco_hold10`, `top_step_103` |
| router port | 470 ps input and output delay | set in the SDC; early check passes | `make ci` (`--early`) |
| memory port | 940 ps against mem_clk | set in the SDC; early check passes | `make ci` (`--early`) |
| utilization of the tile | 54% | 56.0% routed after both ECO rounds (signoff's figure; inside the project's 54% +/- 2 at its edge; 56.9% in `tile_eco_leaf`, whose first round repaired hold to 20 ps) | `tile_eco_hold10` |
| channels between tiles | at most 10 um | 9.72 um (180 sites, whole M5 tracks) | top floorplan setting |
| top outline | about 2 to 1 | 594.216 x 329.94 um, 1.80 to 1, on this commit, with an 86.4 um spine (global route without overflow); 547.992 x 316.44 um, 1.73 to 1, in `top_step_103` | top floorplan setting, `top_tall_spine` |
| clock insertion delay | at most 595 ps, corner pin to any flop | routed flat, the old tree of `top_step_103`: 629.4 to 812.9 ps (not met); on the clock-tree estimates of `top_pad_v7`: tile pins at 339.4 ps on average, the tile's registers 178.6 ps after its pin in the routed tile's view at SS (205.8 ps in the sign-off of `tile_eco_hold10`, which drives the clock pin from a cell), the top's registers at 513.3 ps on average; the routed trunk of `top_step_103` came out about 60 ps over its estimate (`runs/clock_insertion.rst`, `runs/top_spine.rst`) | `top_step_103`, `top_pad_v7` |
| clock skew | at most 100 ps | routed flat, `top_step_103`: 183.5 ps (not met); tile alone: 52.2 ps (signoff's figure); the tile's clock slew passes (42.7 ps at most, 60.3 ps in `tile_slvt_route`) | `top_step_103`, `tile_eco_hold10` |
| SLVT cells | at most 28% | clock cells only (589 in the tile at its clock tree, about 2%); not yet counted on a routed top of this flow | `tile_wide_cts`, `tile_slvt_route` |
| static IR drop, flat | at most 3% per rail at 1.25 times the power-virus power | 3.36% on VDD and 3.11% on VSS (not met), from our own top analysis on `top_step_103` and the tile's sign-off map of `tile_eco_skew`, two different tile builds, so an estimate (`runs/top_ir.rst`) | `top_ir_step_103` |
| static IR drop, top | 2.0% at the workload's power | signoff's check stops on the locked limits (`ccx_top:ir`); our own analysis fed at the bumps (`scripts/top_ir.tcl`): 2.58% on VDD and 2.36% on VSS on `top_step_103` (not met). After the clock tree of `top_pad_v7`, placement estimates: 2.10% on VDD at the spine's lowest rows and 1.94% on VSS with that run's grid; 1.88% and 1.87% with M5 at half the pitch, which the flow now has (a tile the worst); a placed database, before the tree, overstates the spine's drop (`runs/top_ir.rst`) | `top_ir_step_103`, `top_pad_v7_ir`, `top_m5_half` |
| static IR drop, tile | 0.4% at the workload's power | 0.289% (1.82 mV) at 47.7 mW (met) | `tile_eco_hold10` |
| synthesized cells, tile | at most 1.5 x 44,000 | 20,814 (THREADS = 4) | `tile_route` |
| placed instances per tile | planned 22,000 | 23,204 placed (`tile_place_4threads`); 25,890 placed cells in the routed tile after its ECO by signoff's count (THREADS = 4, the smallest setting) | `tile_eco_hold10` |
| synthesized cells, top's own logic | at most 1.5 x 36,000 | 42,455 (planned 18,000) | `top_step_103` |
| issue rate, power-virus workload | at least 6,000 per 1,000 cycles | 7,554 | bench `+test=workload` |
| issue rate, best run | at least 7,800 per 1,000 cycles | 7,895 | bench `+test=compute` |
| load latency | at most 11 cycles, issue to register write | 11 cycles | bench `+test=remote` |
| mutants | 85% of 30 and 70% of 20 in control | pass (top run: 3 survivors listed; tile run: 2) | `signoff run --only mutants` |
| coverage | 90% of lines and branches | 100% of lines and branches (tile run); the top's coverage check passes and runs in CI | `tile_budget` |
| sign-off | SIGNOFF PASS at every level | tile: SIGNOFF PASS (`tile_eco_hold10`, recorded in `runs/signoff.csv`, `runs/ccx_tile_signoff.txt`); top: its first whole run read FAIL only because the branch's older pending list still held rows for checks that now pass; open are routing, lvs, slack, clocks, electrical and levels, power and ir stopped on the locked limits, and drc was stopped after 70 of its 352 windows | `tile_eco_hold10`, `top_step_103` |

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
each level's ECO on its routed database, and `ccx_tile-eco2` the tile's second round on the first one's result,
which the finishing stage then reads. The flow's runs are pinned to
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
to GDS with its two ECO rounds from an empty build folder and signed off (run `tile_eco_hold10`: SIGNOFF PASS,
output setup +5.2 ps, hold +8.2 ps at FF, DRC, LVS, IR 0.289%, clock slew 42.7 ps), and the top routed to GDS once and run through a whole
sign-off (run `top_step_103`), on which the final netlist's checks (gatesim, equiv, rtl, structure, crossings),
placement, macros, grid, corners, parasitics and the timing constraints' checks pass. The top's IR drop, which
signoff cannot read (below), now has a stand-in of our own (`scripts/top_ir.tcl`).

Open:

- The tile's clock insertion of 205.8 ps at SS against the plan's 200 ps inside the tile (`tile_clock_budget`),
  and its utilization of 56.0%, at the edge of the project's 54% +/- 2 (`runs/tile_eco_rounds.rst`).
- The top's routing (`runs/top_route.rst`, `runs/top_spine.rst`). With M5 straps 2.7 um apart on the signed-off
  tile (`top_m5_half_route`, this commit's flow) the detailed router converged to 667 violations in four passes and
  then stalled, ending at 420 after 64; 406 of 465 read in its 55th pass lie on M5 against VSS where the spine's
  M5 straps end at its top M6 VSS strap (y = 208 um), and the ECO stage stopped on that database with RSZ-0074. `top_step_103`'s detailed router left 9,945
  violations after three passes on the first 64.8 um spine. On the 86.4 um spine with padded cells and a sparser
  router port (`top_pad_v7`) the global route has no overflow, setup closes after it on estimates (+0.301 ps),
  and the detailed router's first pass left 30,204 violations (32,944 in `top_tall_spine`, 44,542 in
  `top_step_103`); its second pass left 5,772 (6,643 and 10,578), and the third was stopped unfinished. The top has not been routed to the end with any flow since `top_step_103`.
- The top's power and IR checks stop on the locked limits: they give the four SRAMs' powers under the top's
  `[power]`, and the SRAMs are macros of the tile, not of the top's layout (`signoff/pending`, `ccx_top:power`
  and `ccx_top:ir`; signoff 1.6d gives the same message). Our own analysis reads 2.58% on VDD and 2.36% on VSS
  on `top_step_103`, over the top's 2.0%, and 3.36% and 3.11% flat at 1.25 times the power (an estimate from two
  tile builds). After the clock tree of `top_pad_v7`, on placement estimates, the grid of M7 at the tile pitch
  and thirteen M9 straps a bump column reads 2.10% on VDD and 1.94% on VSS, and with M5 at half the pitch, which
  the flow now has, 1.88% and 1.87% (`runs/top_ir.rst`). A placed database, before the tree, reads the line-fill
  gates' whole gated trees at the gates and overstated the spine's drop (5.24% on `top_tall_spine`). Not yet
  read on an extracted top of this grid.
- Timing of the top (`top_step_103`, unfinished route): setup -88.3 ps, hold -50.6 ps; flat timing -98.3 ps,
  flat clock 629 to 813 ps with 183.5 ps of skew. The present flow closes the top's setup after the tree and
  after the global route on estimates (+0.133 ps and +0.005 ps), not yet on a routed top.
- Five surviving mutants are judged equivalent by reasoning but not proved (`signoff/pending`, row
  `mutant_survivors`).
- The project's scripts on the routed top of `top_step_103` (`runs/top_route.rst`): the scan flush through all
  36 top chains and the tiles' chains and the four-state reset run pass on the final netlists; flat timing, flat
  clock, flat IR and the floorplan targets fail.
- `signoff/pending` lists every open item with its figure.
