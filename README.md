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

The routed tile after its ECO, run `tile_eco_reroute` (commit 1fbd2f4).

## Targets

Timing is at the SS corner (0.63 V, 100 C), and hold also at FF. Figures come from the commit that carries this
README and the runs named in the last column, whose records are in `runs/` (flow figures), or from
`signoff run signoff/ccx_tile.toml --record` (the tile's whole run on `tile_eco_reroute`, `runs/tile_eco.rst`)
and `signoff run signoff/ccx_top.toml --only lock,design,bench,coverage,mutants` (bench figures). Top figures come
from run `top_step_103` (branch `top-pass1`, commit 372254a, on the views of `tile_budget`) at placement, after the
clock tree or on the global route's parasitics, so they are not sign-off figures. The design is not signed off.

| target | limit | measured | run |
|---|---|---|---|
| core_clk, tile | 1.1765 ns, no negative slack | routed, sign-off extraction: internal paths meet setup; 48 of 253 output ports miss their 960 ps budget at SS by up to 18.2 ps (`rq_out_data[29]`), and 8 scan inputs of output registers miss hold at FF by up to 8.5 ps, both from the ECO's clock change; signoff `slack` open | `tile_eco_reroute` |
| core_clk, top | 1.1765 ns, no negative slack | placed: +6.4 ps after repair; after the clock tree and its repair: +0.3 ps setup and +5.0 ps hold in the flow's view (688 hold buffers), -1.25 ps on 4 endpoints and +8.5 ps hold at SS on the project's script; on the global route's parasitics the top's repair ended at +0.1 ps (from -219.6 ps at the read-beat FIFO's entries); hold not yet read on the global route; not routed | `top_step_103` |
| placed timing within 5% of the period | WNS no worse than -59 ps at both levels | tile +63.4 ps, top no violation after the placement repair | `tile_place_4threads`, `top_place_scan_bound` |
| mem_clk | 1.8762 ns, no negative slack | not yet measured with a tree | |
| scan shift | 100 MHz (10 ns) on both clocks | tile: signoff `slack` passes in shift mode; top not yet | `tile_route` |
| router port | 470 ps input and output delay | set in the SDC; early check passes | `make ci` (`--early`) |
| memory port | 940 ps against mem_clk | set in the SDC; early check passes | `make ci` (`--early`) |
| utilization of the tile | 54% | 54.2% placed (`tile_place_4threads`), 58.2% routed | `tile_budget` |
| channels between tiles | at most 10 um | 9.72 um (180 sites, whole M5 tracks) | top floorplan setting |
| top outline | about 2 to 1 | 547.992 x 316.44 um, 1.73 to 1 | top floorplan setting |
| clock insertion delay | at most 595 ps, corner pin to any flop | estimates after the top's clock tree: the trunk reaches the eight tile pins at 370.5 to 435.2 ps (by the wires' rule), the routed tile adds about 196 to 280 ps from its pin, and the top's own registers reach 736.3 ps (M5 estimate): not met; SLVT clock cells in the trunk and the tile would take about 90 ps off the tiles' sinks (`runs/clock_insertion.rst`); not measured on a routed top | `top_step_103`, `tile_budget` |
| clock skew | at most 100 ps | tile alone: 60.4 ps (signoff's figure); the top's own registers span 535.6 to 736.3 ps on the clock-tree stage's M5 estimate; flat not measured | `tile_eco_reroute`, `top_step_103` |
| SLVT cells | at most 28% | 0% (the flow maps to RVT and LVT only) | `tile_route` |
| static IR drop, flat | at most 3% per rail at 1.25 times the power-virus power | not yet measured; the tile alone would give 0.36% on VDD at 1.25 times its power (its 0.285% scaled, the static drop being linear in the current) | `tile_eco_reroute`, `scripts/flat_ir.py` |
| static IR drop, top | 2.0% at the workload's power | at SRAM power alone: VDD 2.21%, VSS 1.00% (534.546 um die) | `ir_early_top` |
| static IR drop, tile | 0.4% at the workload's power | 0.285% on VDD and 0.271% on VSS at 47.1 mW (met); 0.405% on VSS before the ECO moved the macro clock buffers over ground straps | `tile_eco_reroute` |
| synthesized cells, tile | at most 1.5 x 44,000 | 20,814 (THREADS = 4) | `tile_route` |
| placed instances per tile | planned 22,000 | 23,204 placed (`tile_place_4threads`); 26,863 cells routed with the clock tree and hold buffers, 8 macros and no fill counted (THREADS = 4, the smallest setting) | `tile_budget` |
| synthesized cells, top's own logic | at most 1.5 x 36,000 | 42,455 (planned 18,000) | `top_step_103` |
| issue rate, power-virus workload | at least 6,000 per 1,000 cycles | 7,554 | bench `+test=workload` |
| issue rate, best run | at least 7,800 per 1,000 cycles | 7,895 | bench `+test=compute` |
| load latency | at most 11 cycles, issue to register write | 11 cycles | bench `+test=remote` |
| mutants | 85% of 30 and 70% of 20 in control | pass (top run: 3 survivors listed; tile run: 2) | `signoff run --only mutants` |
| coverage | 90% of lines and branches | 100% of lines and branches (tile run); the top's coverage check passes and runs in CI | `tile_budget` |
| sign-off | SIGNOFF PASS at every level | tile OPEN (slack, clocks in `signoff/pending`); top not run, since it is not routed | `tile_eco_reroute` |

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
reads. The flow's runs are pinned to `NUM_CORES` threads (4 by default).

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
(mutants and coverage above their bars, coverage in CI, and every surviving mutant now either killed or listed
as judged equivalent), THREADS set to 4 from the cell count, both levels placed on their designed floorplans
within 5% of the period at SS, the tile routed to GDS with an ECO and its fourth whole sign-off run (run
`tile_eco_reroute`), and the top through its clock tree and global route with setup met on the flow's estimates
(run `top_step_103`).

Open:

- The tile (`runs/tile_eco.rst`). The ECO on the routed tile (`make ccx_tile-eco`, now read by the finishing
  stage) moved the macro clock buffers over ground straps, which brought the grid's drop to 0.285% on VDD and
  0.271% on VSS (0.4% allowed). Routing only the nets around its changes stopped twice on DRT-1231, so it now
  routes the whole tile again from its guides, with the placement kept (2 h 35 min on 7 threads, no violation
  left). Its useful-skew step made the timing worse: it hung 24 crossbar output registers on the net of the
  first buffer under the request queue's output clock gate, which then drove 30 loads. Those clock pins see
  up to 94.9 ps of slew at TT (60 allowed), the leaves under that net come later, and so 48 outputs miss their
  budget by up to 18.2 ps and 8 scan inputs miss hold at FF by up to 8.5 ps. The stage now hangs the registers
  that move on new buffers, at most 8 to a buffer, reports their clock slew, and lets the repair size scan flops
  up (commit 8b1816c). Run with the detailed router stubbed out, it put 39 registers on 7 buffers at 10.9 ps of
  slew (the new nets' wires left out); it has not been routed, so the tile's figures are still those above.
- The top is not routed (`runs/top_route.rst`). The first placement with the new crossbar gates had diverged
  in global placement (HPWL from 0.94 to 2.01 m), and the placer now bounds its step at 1.03, with which run
  `top_step_103` placed, met setup after its clock tree, and globally routed without overflow. The top's own
  repair after global route had stopped the stage with DRT-9419 when it ran inside one incremental session
  of the router. It now follows the flow's order, and ended at +0.1 ps. The detailed router read 44,542
  violations after its first pass (78 minutes on 8 threads) and 10,578 after its second (99 minutes), and was
  stopped there, since it would have needed several more hours. So
  every sign-off check of the top that reads a routed database is open, as are the flat timing, flat clock,
  flat IR, floorplan-target, scan-shift and four-state checks on the routed top. That run used the views of
  `tile_budget`, not of the ECO'd tile, and a branch of its own (`top-pass1`, commit 372254a: commit 6a99c0c
  with the hook's fix), since the main line's Makefile now routes the top from the ECO'd tile's views. The
  branch is merged into the main line's history without its changes, so that its commits stay reachable.
- An ECO stage for the top (`make ccx_top-eco`, hold and setup on the extraction, rerouting only the nets
  around its changes) is written and has not run.
- The memory port's read data reach the read-beat FIFO over the bottom row of tiles, where no buffer can
  stand, and the FIFO's entries spread over about 300 um of the spine: the worst setup path on the global
  route (-219.6 ps before the repair) starts at `axi_rdata[5]`.
- The flat insertion is over the 595 ps cap on every estimate: the trunk reaches the tile pins at 370 to
  435 ps against its 300 ps budget, the routed tile adds about 196 to 280 ps, and the top's own registers,
  hung on one root at the centre of the spine, reach 736 ps on the M5 estimate. SLVT clock cells would take
  about 56 ps off the trunk and 34 ps off the tile (`runs/clock_insertion.rst`); that change, and roots of the
  top's register tree near each tile column, are not in the flow yet.
- The early top-grid IR analysis still misses the top's 2.0% share on VDD (2.21% at SRAM power alone) and
  was not repeated on the present die.
- Five surviving mutants are judged equivalent by reasoning but not proved (`signoff/pending`, row
  `mutant_survivors`). The timed writeback run that kills the writeback-count mutant ends 23 cycles inside its
  856-cycle bound, so a later change to the pipeline or the packet path can trip it.
- RTL freeze is not declared: the crossbar change of commit 7779d78 is the latest RTL change, and the top
  has not been routed with it.
- `signoff/pending` lists every open item with its figure.
