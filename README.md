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

The routed tile after its ECO, run `tile_eco_skew` (commit 8b1816c). The routed top of run `top_step_103`,
with its detailed router's violations left in, is `runs/ccx_top_route.png`.

## Targets

Timing is at the SS corner (0.63 V, 100 C), and hold also at FF. Figures come from the runs named in the last
column, whose records are in `runs/`, or from `signoff run signoff/ccx_tile.toml` (the tile's whole run on
`tile_eco_skew`, `runs/tile_eco.rst`) and `signoff run signoff/ccx_top.toml` (the top's whole run on
`top_step_103`, `runs/top_route.rst`). Run `top_step_103` is branch `top-pass1` (commits 372254a to 99d8ee0)
on the views and GDS of `tile_budget`, and its detailed route was stopped after three passes with 9,945
violations, so its timing figures are those of an unfinished route. The flow on this commit differs from
those runs: SLVT clock cells, register roots at each tile column, spread register groups and a wider tile and
die (`runs/clock_insertion.rst`), which have run only to the clock tree. The design is not signed off.

| target | limit | measured | run |
|---|---|---|---|
| core_clk, tile | 1.1765 ns, no negative slack | routed, sign-off extraction: internal paths and hold pass (+4.6 ps at FF); 27 of 253 crossbar outputs miss their 960 ps budget at SS by up to 13.4 ps (`rq_out_data[60]`); signoff `slack` open | `tile_eco_skew` |
| core_clk, top | 1.1765 ns, no negative slack | sign-off on the unfinished route: setup -88.3 ps on 249 endpoints, hold -50.6 ps at SS and -40.9 ps at FF; flat (both netlists and extractions): setup -98.3 ps at SS on 287 endpoints; in the flow on this commit, after the clock tree: -40.4 ps on 5 read-beat FIFO gate enables, hold +5.0 ps | `top_step_103`, `top_gate_moves` |
| placed timing within 5% of the period | WNS no worse than -59 ps at both levels | tile +63.4 ps, top no violation after the placement repair | `tile_place_4threads`, `top_place_scan_bound` |
| mem_clk | 1.8762 ns, no negative slack | not yet measured with a tree | |
| scan shift | 100 MHz (10 ns) on both clocks | tile: signoff `slack` passes in shift mode; top: hold misses by 50.6 ps at SS in shift mode on the unfinished route | `tile_eco_skew`, `top_step_103` |
| router port | 470 ps input and output delay | set in the SDC; early check passes | `make ci` (`--early`) |
| memory port | 940 ps against mem_clk | set in the SDC; early check passes | `make ci` (`--early`) |
| utilization of the tile | 54% | 58.2% routed (`tile_eco_skew`); the wider tile on this commit: 52.6% placed, sized for about 56% routed | `tile_eco_skew`, `tile_wide_cts` |
| channels between tiles | at most 10 um | 9.72 um (180 sites, whole M5 tracks) | top floorplan setting |
| top outline | about 2 to 1 | 580.824 x 308.34 um, 1.88 to 1, on this commit (not yet routed); 547.992 x 316.44 um, 1.73 to 1, in `top_step_103` | top floorplan setting |
| clock insertion delay | at most 595 ps, corner pin to any flop | routed flat, the old tree of `top_step_103`: 629.4 to 812.9 ps (not met); on the clock-tree estimates of this commit's flow: tile pins 312 to 321 ps, the SLVT tile about 252 ps more to its latest sink, the top's registers up to 592 ps, but the routed trunk of `top_step_103` came out about 60 ps over its estimate (`runs/clock_insertion.rst`) | `top_step_103`, `top_gate_moves`, `tile_wide_cts` |
| clock skew | at most 100 ps | routed flat, `top_step_103`: 183.5 ps (not met); tile alone: 58.9 ps (signoff's figure) | `top_step_103`, `tile_eco_skew` |
| SLVT cells | at most 28% | clock cells only on this commit (589 in the tile, about 2%); 0% in the routed runs | `tile_wide_cts` |
| static IR drop, flat | at most 3% per rail at 1.25 times the power-virus power | not measured: the top's IR check is stopped by the locked limits (`signoff/pending`, `ccx_top:ir`); the tile alone gives 0.35% on VDD at 1.25 times its power | `tile_eco_skew` |
| static IR drop, top | 2.0% at the workload's power | not read by sign-off (stopped, see above); the flow's own final report, fed over the whole M9 straps, read 1.17% on VDD and 1.18% on VSS; at SRAM power alone, fed at the bumps, the early grid read VDD 2.21% (534.546 um die) | `top_step_103`, `ir_early_top` |
| static IR drop, tile | 0.4% at the workload's power | 0.283% on VDD and 0.271% on VSS at 47.2 mW (met) | `tile_eco_skew` |
| synthesized cells, tile | at most 1.5 x 44,000 | 20,814 (THREADS = 4) | `tile_route` |
| placed instances per tile | planned 22,000 | 23,204 placed (`tile_place_4threads`); 26,863 cells routed with the clock tree and hold buffers, 8 macros and no fill counted (THREADS = 4, the smallest setting) | `tile_budget` |
| synthesized cells, top's own logic | at most 1.5 x 36,000 | 42,455 (planned 18,000) | `top_step_103` |
| issue rate, power-virus workload | at least 6,000 per 1,000 cycles | 7,554 | bench `+test=workload` |
| issue rate, best run | at least 7,800 per 1,000 cycles | 7,895 | bench `+test=compute` |
| load latency | at most 11 cycles, issue to register write | 11 cycles | bench `+test=remote` |
| mutants | 85% of 30 and 70% of 20 in control | pass (top run: 3 survivors listed; tile run: 2) | `signoff run --only mutants` |
| coverage | 90% of lines and branches | 100% of lines and branches (tile run); the top's coverage check passes and runs in CI | `tile_budget` |
| sign-off | SIGNOFF PASS at every level | tile OPEN (slack); top: its first whole run read FAIL only because the branch's older pending list still held rows for checks that now pass; open are routing, lvs, slack, clocks, electrical and levels, power and ir stopped on the locked limits, and drc was stopped after 70 of its 352 windows | `tile_eco_skew`, `top_step_103` |

## Build and test

```
make ci        # the test command: bench, coverage and mutants on both levels, tile flow through placement, floorplan check, early checks
make model     # Murphi model check of the line-fill protocol and the bank pipeline (outside CI)
make signoff   # rebuild every level from a clean checkout to GDS and run sign-off (hours)
```

`make signoff` runs `signoff` on the tile and the top, then the project's own checks of what `signoff` does not
measure: flat timing of both levels in both modes at SS and FF (`scripts/flat_timing.tcl`), flat clock insertion
and skew (`scripts/flat_clock.tcl`), flat IR drop from both levels' drop maps (`scripts/flat_ir.py`), the floorplan
targets (`scripts/floorplan_targets.tcl`), a scan flush through every chain (`scripts/scan_shift_sim.py`) and the
four-state reset run in Icarus (`scripts/four_state_sim.sh`). Each level's stages are also targets of their own
(`ccx_tile-synth` to `ccx_tile-final` and `ccx_tile-views`, `ccx_top-synth` to `ccx_top-final`).
`ccx_tile-eco` and `ccx_top-eco` run each level's ECO on its routed database, which the finishing stage then
reads. The flow's runs are pinned to `NUM_CORES` threads (4 by default). `make bump-sources` writes the top's IR feed points under the bumps (`signoff/ccx_top.bumps.toml`, committed) from its floorplan, and is run by hand when the die or the M9 straps change.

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

Not signed off. Closed: the specification, the interface and review table, the Murphi model check of the
line-fill protocol and the bank pipeline, the full RTL, the reference model and the self-checking bench
(mutants and coverage above their bars, coverage in CI, every surviving mutant either killed or listed as
judged equivalent), THREADS set to 4 from the cell count, both levels placed on their designed floorplans, the
tile routed to GDS with its ECO and a whole sign-off run that is open only on slack (run `tile_eco_skew`: clock
slew, hold, IR drop, DRC and LVS pass), and the top routed to GDS and run through a whole sign-off for the first
time (run `top_step_103`), on which the final netlist's checks (gatesim, equiv, rtl, structure, crossings),
placement, macros, grid, corners, parasitics and the timing constraints' checks pass.

Open:

- The tile's outputs (`runs/tile_eco.rst`). 27 of 253 crossbar outputs miss their budget by up to 13.4 ps.
  The ECO's skew step moves their registers onto buffers of their own at the depth of the leaves that they
  leave, which gains only the lighter load, and its estimate read the outputs 8 to 22 ps better than the
  tile routed again. Hold at FF is +4.6 ps, under the 6 ps that the plan keeps for flat timing.
- The top's routing (`runs/top_route.rst`). The detailed router left 9,945 violations after three passes
  (3 h 1 min on 8 threads), in the spine's middle rows and the router port's solid register block, so
  routing, LVS (652 shorts), slack (setup -88.3 ps, hold -50.6 ps), clock and data slew fail on an
  unfinished route. Flat timing on it reads setup -98.3 ps at SS. The flow now spreads the top's register
  groups to half their rows' sites; two sites of padding on every cell made global placement diverge and are
  not used. The top's ECO stage (hold on the extraction) has not run, since the run's branch predates it.
- The top's power and IR checks stop on the locked limits: they give the four SRAMs' powers under the top's
  `[power]`, and the SRAMs are macros of the tile, not of the top's layout (`signoff/pending`, `ccx_top:power`
  and `ccx_top:ir`). So neither the top's drop at its bumps nor the flat drop has been read by sign-off. The top
  now feeds its IR analysis at the bumps (`signoff/ccx_top.bumps.toml`, from `scripts/bump_sources.tcl`),
  where it had been fed over the whole length of every M9 strap.
- The flow on this commit has not been routed. It swaps the tile's clock cells to SLVT, builds the top's trunk
  of SLVT buffers on M6 and M7, gives the top's registers a tree root beside each tile column with their clock
  gates amid them, and widens the tile to 133.272 x 119.61 um for the 54% utilization and the die to
  580.824 x 308.34 um (1.88 to 1). At the clock tree this put every register of the top under 595 ps on the
  trunk's estimate and the tiles' latest sinks at about 575 ps (`runs/clock_insertion.rst`). Its top run
  (`top_gate_moves`, old outline) ends its clock tree at -40.4 ps on the read-beat FIFO's gate enables from
  `axi_rvalid`, the memory port's read path that crosses the bottom row of tiles.
- Five surviving mutants are judged equivalent by reasoning but not proved (`signoff/pending`, row
  `mutant_survivors`).
- The project's scripts on the routed top of `top_step_103` (`runs/top_route.rst`): the scan flush through all
  36 top chains and the tiles' chains and the four-state reset run pass on the final netlists; flat timing
  (setup -98.3 ps, hold -50.6 ps), flat clock (629 to 813 ps, skew 183.5 ps) and the floorplan targets (58.2%,
  1.73 to 1) fail, and flat IR cannot run without the top's drop map.
- RTL freeze is not declared.
- `signoff/pending` lists every open item with its figure.
