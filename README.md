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

The routed tile of run `tile_budget` (the tile settings of the commit that carries this README).

## Targets

Timing is at the SS corner (0.63 V, 100 C), and hold also at FF. Figures come from the commit that carries this
README and the runs named in the last column, whose records are in `runs/` (flow figures), or from
`signoff run signoff/ccx_tile.toml --record` (the tile's whole run on `tile_budget`, `runs/tile_budget.rst`) and
`signoff run signoff/ccx_top.toml --only lock,design,bench,coverage,mutants` (bench figures). Top figures come from
placement with ideal clocks, from the clock-tree stage's estimates or from the global route's, so they are not
sign-off figures, and they were made with the RTL of commit dec955a, before the crossbars' clock gates changed
(commit 7779d78). The design is not signed off.

| target | limit | measured | run |
|---|---|---|---|
| core_clk, tile | 1.1765 ns, no negative slack | routed, sign-off extraction: internal paths meet setup; 5 of 253 output ports miss their budget at SS by up to 16.4 ps (`rq_out_valid`, against the new 960 ps output delay); +1.1 ps hold at FF (an input port, under the plan's 6 ps); signoff `slack` open | `tile_budget` |
| core_clk, top | 1.1765 ns, no negative slack | placed: no setup violation (ideal clocks); after the clock tree and its repair, in the flow's view with the tiles' clock latency: -79.5 ps setup on 31 endpoints at the request crossbar's input-buffer entry gates, behind the tiles' `rq_out` (420 ps from the tile's clock pin), +5.0 ps hold with 795 hold buffers; on the global route's parasitics the flow's repair left -193.9 ps on 81 endpoints there and -106.1 ps of hold on 381 scan inputs; not routed | `top_budget_route`, `top_route_repair` |
| placed timing within 5% of the period | WNS no worse than -59 ps at both levels | tile +63.4 ps, top no violation after the placement repair | `tile_place_4threads`, `top_place_scan_bound` |
| mem_clk | 1.8762 ns, no negative slack | not yet measured with a tree | |
| scan shift | 100 MHz (10 ns) on both clocks | tile: signoff `slack` passes in shift mode; top not yet | `tile_route` |
| router port | 470 ps input and output delay | set in the SDC; early check passes | `make ci` (`--early`) |
| memory port | 940 ps against mem_clk | set in the SDC; early check passes | `make ci` (`--early`) |
| utilization of the tile | 54% | 54.2% placed (`tile_place_4threads`), 58.2% routed | `tile_budget` |
| channels between tiles | at most 10 um | 9.72 um (180 sites, whole M5 tracks) | top floorplan setting |
| top outline | about 2 to 1 | 547.992 x 316.44 um, 1.73 to 1 | top floorplan setting |
| clock insertion delay | at most 595 ps, corner pin to any flop | estimates at the clock-tree stage: the trunk reaches the eight tile pins at 370.8 ps (trunk read at half M5's resistance) to about 437 ps (M5), the tile adds 188 to 266 ps from its pin, so about 560 to 700 ps flat: not met; not measured on a routed top | `top_spread`, `top_cts_clones`, `tile_route` |
| clock skew | at most 100 ps | tile alone: 60.9 ps (signoff's figure); top's own registers within 110 ps (1% to 99%) on estimates; flat not measured | `tile_budget`, `top_cts_clones` |
| SLVT cells | at most 28% | 0% (the flow maps to RVT and LVT only) | `tile_route` |
| static IR drop, flat | at most 3% per rail at 1.25 times the power-virus power | not yet measured; the tile alone would give 0.51% on VSS at 1.25 times its power (its 0.405% scaled, the static drop being linear in the current) | `tile_budget`, `scripts/flat_ir.py` |
| static IR drop, top | 2.0% at the workload's power | at SRAM power alone: VDD 2.21%, VSS 1.00% (534.546 um die) | `ir_early_top` |
| static IR drop, tile | 0.4% at the workload's power | 0.364% on VDD (met), 0.405% on VSS at 47.1 mW, worst at one macro clock buffer by the port edge (0.74% and 0.69% before the macro halo was narrowed) | `tile_budget` |
| synthesized cells, tile | at most 1.5 x 44,000 | 20,814 (THREADS = 4) | `tile_route` |
| placed instances per tile | planned 22,000 | 23,204 placed (`tile_place_4threads`); 26,863 cells routed with the clock tree and hold buffers, 8 macros and no fill counted (THREADS = 4, the smallest setting) | `tile_budget` |
| synthesized cells, top's own logic | at most 1.5 x 36,000 | 43,057 (planned 18,000) | top synthesis |
| issue rate, power-virus workload | at least 6,000 per 1,000 cycles | 7,554 | bench `+test=workload` |
| issue rate, best run | at least 7,800 per 1,000 cycles | 7,895 | bench `+test=compute` |
| load latency | at most 11 cycles, issue to register write | 11 cycles | bench `+test=remote` |
| mutants | 85% of 30 and 70% of 20 in control | pass (top run: 3 survivors listed; tile run: 2) | `signoff run --only mutants` |
| coverage | 90% of lines and branches | 100% of lines and branches (tile run); the top's coverage check passes and runs in CI | `tile_budget` |
| sign-off | SIGNOFF PASS at every level | tile OPEN (ir, slack in `signoff/pending`); top not run, since it is not routed | `tile_budget` |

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
(`ccx_tile-synth` to `ccx_tile-final` and `ccx_tile-views`, `ccx_top-synth` to `ccx_top-final`), and
`ccx_tile-eco` runs the ECO on the routed tile, whose database the finishing stage does not read yet.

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
(twelve runs, mutants and coverage above their bars, coverage now in CI), THREADS set to 4 from the cell count,
both levels placed on their designed floorplans within 5% of the period at SS, the tile routed to GDS with
its third whole sign-off run (OPEN: 26 passed, open ir and slack; run `tile_budget`), and the top's global
route without overflow (run `top_route`).

Open:

- The tile (`runs/tile_budget.rst`): VSS drop 0.405% against its 0.4% share (VDD 0.364% passes), five
  crossbar outputs up to 16.4 ps over their 960 ps output budget, and hold at FF of +1.1 ps on an input
  port, under the 6 ps that the plan keeps for flat timing. The tile's mean internal clock latency is
  210.8 ps from its pin in the flow's file (239.8 ps by signoff's measure from the port), against the
  plan's 200 ps. A scripted ECO on the routed tile (`make ccx_tile-eco`, `runs/tile_eco.rst`) clocks the
  24 output registers that were short one level up the tree, moves the macro clock buffer at the worst
  VSS point over a ground strap, and repairs hold to 10 ps. Before routing, every crossbar output then had
  at least 8.56 ps at SS. Its detailed route went from 4,424 to 505 violations in two passes of about half
  an hour each and then stopped on a pin left without access (DRT-1231). The stage now also reroutes the
  nets of the cells beside the changed ones, which has not run through yet, so the finishing stage does
  not read its database and the tile's figures are still those of `tile_budget`.
- The top is not routed (`runs/top_route.rst`). Its global route now ends without overflow (M4 and M6
  derated by 10% instead of 15%, after the router had begun taking the trunk's spacing rule off net by net).
  The flow's repair at global route left -193.9 ps of setup at the request crossbar's input-buffer entry
  gates and legalized the whole top after every few hold buffers, so it is off; the top's own hook
  repairs slew and setup there from the next run on (`flow/scripts/top_post_grt.tcl`, not yet run). The
  detailed route of `top_route` read 31,230 violations 80% of the way through its first pass, after 67
  minutes, and was stopped, since its RTL had been superseded. So every sign-off check of the top that
  reads a routed database is open, and so are the flat timing, flat clock, flat IR, floorplan-target,
  scan-shift and four-state checks on the routed top.
- The crossbar paths. The clock gates of the crossbars' input-buffer entries and input stages waited on
  the same cycle's arbitration, and their clock comes about 110 ps before their registers' with 55 ps of
  setup. Commit 7779d78 makes both gates wait on the arriving word alone: an arriving word is written into
  the buffer's free entry whether or not it is stored, and the stage register takes the head in every
  cycle that there is one. The arbitration now ends at plain registers, and no cycle of latency is added.
  The bench, coverage and mutants pass on it at both levels. The first top placement with it began its
  placement repair at -807.0 ps on 1,784 endpoints, on the router port's event path, where the run before
  began at -60.9 ps on 43, after 3,130 slew violations at the resize step against 66. The worst path's
  cells lie up to 170 um along the spine from the router port's registers at the west end; why the placer
  moved them has not been read (`runs/top_route.rst`), and no top run with the change has reached its clock
  tree yet.
- The flat insertion is about 560 to 700 ps against the 595 ps cap on the clock-tree stage's estimates. Each
  85 um stage of the trunk takes about 40 ps at SS, about 22 ps of it in the buffer itself.
- The early top-grid IR analysis still misses the top's 2.0% share on VDD (2.21% at SRAM power alone) and
  was not repeated on the present die.
- Five surviving mutants, three of the top's and two of the tile's, are judged equivalent by reasoning but not
  proved (`signoff/pending`, row `mutant_survivors`). The last two survivors that had no test now fail the bench:
  the writeback buffer's count in a timed run of load returns against ALU results (`+test=remote`), and the fill
  owner's check in a failed instruction fill while the cluster's other threads are stopped (`+test=faults`).
- RTL freeze is not declared: the crossbar change of commit 7779d78 is the latest RTL change, and the top
  has not been routed with it.
- `signoff/pending` lists every open item with its figure.
