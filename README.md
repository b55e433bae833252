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

The routed tile after both rounds of its ECO, run `tile_held_events` (this commit's RTL and flow), which passes sign-off.
The top of this RTL, run `top_eco_round7` (this commit's RTL and flow), is `runs/ccx_top_place.png` placed and
`runs/ccx_top_route.png` routed without violations after its eight ECO rounds (`make images`).

## Targets

Timing is at the SS corner (0.63 V, 100 C), and hold also at FF. Figures come from the runs named in the last
column, whose records are in `runs/`. The tile's come from `signoff run signoff/ccx_tile.toml --record` on
`tile_held_events` (this commit's RTL and flow, built from an empty build folder on 8 threads, `runs/held_events.rst`).
The top's come from run `top_eco_round7`: run `top_held_events`' top (this commit's RTL and flow on the tile of
`tile_held_events`, `make ccx_top-views`, 11 threads to the route and 14 from its first ECO round on, six ECO rounds),
then its seventh and eighth rounds, finishing stage and views (`make ccx_top-views NUM_CORES=14`), with
`signoff run signoff/ccx_top.toml --only` every check but coverage, mutants, drc and rebuilt, the drc check in a run
of its own, `make handoff`, and the project's own flat clock, flat timing, flat IR, floorplan, scan flush and
four-state checks (`runs/top_eco_round7.rst`); `runs/signoff.csv` holds its sign-off figures. Rows that name
`top_eco_round6` give an earlier top (commit 1ed7ff6) for comparison. The design is not signed off.

| target | limit | measured | run |
|---|---|---|---|
| core_clk, tile | 1.1765 ns, no negative slack | met: +3.3 ps at SS (request output `rq_out_data[75]` against its 630 ps budget), hold +6.1 ps at FF and +35.3 ps at SS, in both modes (signoff `slack` passes) | `tile_held_events` |
| core_clk, top | 1.1765 ns, no negative slack | met in signoff, through the tile's derated views: setup +9.6 ps at SS (`u_linefill.lookup_line[23]` to a line-fill clock gate), hold +5.5 ps at FF and +23.6 ps at SS, every corner and mode; met flat: setup +5.4 ps at SS (the request crossbar's input 6 FIFO), hold +4.3 ps at FF (a scan input inside `u_tile5`) and +23.6 ps at SS, both modes | `top_eco_round7` |
| placed timing within 5% of the period | WNS no worse than -59 ps at both levels | tile +63.4 ps, top no violation after the placement repair | `tile_place_4threads`, `top_place_scan_bound` |
| mem_clk | 1.8762 ns, no negative slack | met: +104.1 ps flat at SS (a read-beat FIFO clock gate) | `top_eco_round7` |
| scan shift | 100 MHz (10 ns) on both clocks | tile: met in shift mode (setup +5.39 ns, hold +6.1 ps at FF, `tile_held_events`); top: met in signoff's and the flat shift mode (hold +5.5 ps at FF in signoff, +4.3 ps flat); the scan flush passes on every chain | `tile_held_events`, `top_eco_round7` |
| router port | 470 ps input and output delay | set in the SDC; early check passes | `make ci` (`--early`) |
| memory port | 940 ps against mem_clk | set in the SDC; early check passes | `make ci` (`--early`) |
| utilization of the tile | 54% | 55.8% routed after both ECO rounds (signoff's figure; inside the project's 54% +/- 2) | `tile_held_events` |
| channels between tiles | at most 10 um | 9.72 um (180 sites, whole M5 tracks) | top floorplan setting |
| top outline | about 2 to 1 | 594.216 x 329.94 um, 1.80 to 1, with an 86.4 um spine (routed without violations; `scripts/floorplan_targets.tcl` passes) | `top_eco_round7` |
| clock insertion delay | at most 595 ps, corner pin to any flop | routed flat: 557.8 to 693.6 ps, mean 595.1 ps (not met; 526.1 to 676.9 ps on `top_held_events`, 535.7 to 674.4 ps on `top_eco_round6`): the seventh round's route of every net laid the trunk's wires anew and the tiles' pins came 6 to 16 ps later. A tree built again at the clock-tree stage was studied to the global route and is not in the flow (`runs/top_cts_rework.rst`) | `top_eco_round7`, `top_cts_rework` |
| clock skew | at most 100 ps | routed flat: 135.8 ps (not met; 150.8 ps on `top_held_events`, 138.7 ps on `top_eco_round6`); tile alone: 44.1 ps (signoff's figure); the clock slew passes in the tile and at the top (42.1 ps at TT against 60) | `top_eco_round7`, `tile_held_events` |
| SLVT cells | at most 28% | 2.2% in the tile, 0.4% in the top (261 cells), 1.8% overall (scripts/floorplan_targets.tcl) | `top_eco_round7` |
| static IR drop, flat | at most 3% per rail at 1.25 times the power-virus power | 2.163% on VDD and 2.243% on VSS (met), from the drop maps of the top's and the tile's sign-off runs (`scripts/flat_ir.py`) | `top_eco_round7` |
| static IR drop, top | 2.0% at the workload's power | met in signoff: 1.4416% on VDD (at `u_tile4`) and 1.5138% on VSS (at `u_tile0`), power 391.1 mW at SS, after the eighth round's M8 and M9 rework (2.0586% and 2.0232% before it); the early check on the grid at SRAM power alone passes (0.790% and 1.940%, `runs/ir_early_top.rst`) | `top_eco_round7`, `ir_early_top_m5_cut` |
| static IR drop, tile | 0.4% at the workload's power | 0.289% (1.82 mV) at 47.7 mW (met) | `tile_held_events` |
| synthesized cells, tile | at most 1.5 x 44,000 | 21,023 (THREADS = 4) | `tile_held_events` |
| placed instances per tile | planned 22,000 | 23,204 placed (`tile_place_4threads`); 25,502 placed cells in the routed tile after its ECO by signoff's count (THREADS = 4, the smallest setting) | `tile_held_events` |
| synthesized cells, top's own logic | at most 1.5 x 36,000 | 42,455 (planned 18,000) | `top_step_103` |
| issue rate, power-virus workload (each thread stores 0x55555555 and 0xAAAAAAAA alternately to its own two lines in each bank macro, 64 SW in a loop of 143 instructions) | at least 6,000 per 1,000 cycles | 7,554 | bench `+test=workload` |
| issue rate, best run | at least 7,800 per 1,000 cycles | 7,895 | bench `+test=compute` |
| load latency | at most 11 cycles, issue to register write | 11 cycles | bench `+test=remote` |
| mutants | 85% of 30 and 70% of 20 in control | pass (top run: 3 survivors; tile run: 2); all five are proved equivalent by `make mutant-proofs`, the return buffer's in the complex behind the return crossbar (`runs/mutant_proofs.rst`) | `signoff run --only mutants` |
| coverage | 90% of lines and branches | 100% of lines and branches (tile run); the top's coverage check passes and runs in CI | `tile_budget` |
| sign-off | SIGNOFF PASS at every level | tile: SIGNOFF PASS (`tile_held_events`, recorded in `runs/signoff.csv`, `runs/ccx_tile_signoff.txt`); top: SIGNOFF PARTIAL on `top_eco_round7`, 25 checks pass (slack, clocks, IR, power, LVS, routing, equiv, gatesim and the rest, `runs/ccx_top_signoff.txt`), electrical is open (2 pins at 0.3207 ns against 0.32 at SS, `ccx_top:electrical`); the drc check passes on its GDS in a run of its own (the deck on the 396 of the die's 1,980 windows that signoff draws) | `top_eco_round7` |

## Build and test

```
make ci        # the test command: bench, coverage and mutants on both levels, tile flow through placement, floorplan check, early checks
make model     # Murphi model check of the line-fill protocol and the bank pipeline (outside CI)
make mutant-proofs  # equivalence proofs of the surviving mutants with SymbiYosys (outside CI)
make signoff   # rebuild every level from a clean checkout to GDS and run sign-off (hours)
make handoff   # the complex's hand-off views and SDC, checked against sign-off's port slacks (doc/integration.rst)
```

`make signoff` runs `signoff` on the tile and the top, then the project's own checks of what `signoff` does not
measure: flat timing of both levels in both modes at SS and FF (`scripts/flat_timing.tcl`), flat clock insertion
and skew (`scripts/flat_clock.tcl`), flat IR drop from the drop maps of the tile's and the top's sign-off runs
(`scripts/flat_ir.py`), the floorplan targets (`scripts/floorplan_targets.tcl`), a scan flush through every chain
(`scripts/scan_shift_sim.py`) and the four-state reset run in Icarus (`scripts/four_state_sim.sh`). `make top-ir`
is an IR analysis of the top of our own (`scripts/top_ir.tcl`), no part of `make signoff`: psm there takes the
layers' resistance from the flow's per-micron figures, which read 0.15 points under signoff's check on the same
layout (`runs/top_eco_round7.rst`). Each level's stages are also targets of their own (`ccx_tile-synth` to
`ccx_tile-final` and `ccx_tile-views`, `ccx_top-synth` to `ccx_top-final` and `ccx_top-views`, which writes the
complex's LEF and Liberty views like the tile's). `ccx_tile-derate` moves the tile's views onto its sign-off
figures (`flow/scripts/view_derate.tcl`); the top's ECO rounds from the seventh on, its sign-off, its views and
the hand-off read those. `ccx_tile-eco` and `ccx_top-eco` run each level's ECO on its routed database,
`ccx_tile-eco2` the tile's second round on the first one's result, and `ccx_top-eco2` and `ccx_top-eco3` the top's
rounds for slew and then timing (`flow/scripts/top_eco2.tcl`), `ccx_top-eco4` its fourth round, which builds the
memory port's chains again from the rows nearest each pin (`flow/scripts/top_eco4.tcl`), `ccx_top-eco5` the same
script again, `ccx_top-eco6` the sixth round, which draws the core_clk trunk's wires at the layers' own width
(`flow/scripts/top_trunk_plain.tcl`), `ccx_top-eco7` the seventh, timed through the derated tile views
(`flow/scripts/top_eco7.tcl`), and `ccx_top-eco8` the eighth, which buffers slow tile outputs, swaps thresholds and
reworks the grid's M8 and M9 (`flow/scripts/top_eco8.tcl`, `flow/scripts/top_grid_eco.tcl`); the finishing stage
reads the last round's result. `make images` draws the placed and routed levels into `runs/`. The flow's runs are
pinned to `NUM_CORES` threads (4 by default). `make bump-sources` writes the top's IR feed points under the bumps
(`signoff/ccx_top.bumps.toml`, committed) from its floorplan, and is run by hand when the die or the bump
columns' M9 straps change.

Results go to `build/`. The required tools are:

- OpenROAD-flow-scripts with its ASAP7 platform
- Yosys (with its built-in `read_slang`)
- Verilator
- Icarus Verilog
- KLayout
- rumur (Murphi model checker)
- SymbiYosys with Yices (mutant proofs)
- Python 3 (reference model and test case generator)
- the `signoff` command, which is the project's sign-off tool

## Status

Not signed off. RTL freeze is declared at commit 7779d78 (`doc/plan.rst`, RTL freeze): from here on an RTL change
needs a reason from a report, a review or a failing test. A thread start waits until the thread's last event has
left its tile ("Churchill-CCX specification", section Threads), and the bench's config run holds the router's
events back while threads halt and restart (`runs/held_events.rst`).

Closed: the specification, the interface, the integration notes and review table, the Murphi model check of the
line-fill protocol and the bank pipeline, the full RTL, the reference model and the self-checking bench (mutants
and coverage above their bars, coverage in CI, the five surviving mutants proved equivalent), THREADS set
to 4 from the cell count, and the tile of this RTL, rebuilt from an empty build folder, routed with its two ECO
rounds and signed off (run `tile_held_events`: SIGNOFF PASS, output setup +3.3 ps, hold +6.1 ps at FF, DRC, LVS,
IR 0.289%, clock slew 43.5 ps, and the faults check catches a placed tile without scan chains,
`runs/scan_check.rst`). The floorplan check in CI fails a placed tile on which no chain was stitched.

The top of this RTL (run `top_eco_round7`, `runs/top_eco_round7.rst`) is routed with 0 violations after eight ECO
rounds on the tile of `tile_held_events`. Its timing and its sign-off read the tile through views that
`flow/scripts/view_derate.tcl` moves onto the tile's own sign-off figures (`make ccx_tile-derate`), with each
output's tables timed through the tile's wire behind its driver; flat timing, which reads the tile's netlist,
now agrees with them within about 5 ps. Its sign-off passes 25 checks, among them slack at every corner and mode
(setup +9.6 ps at SS, hold +5.5 ps at FF), clocks (42.1 ps of clock slew at TT), IR (1.4416% and 1.5138%), power,
LVS, routing, equiv and gatesim; the drc check, run on its own, passes (396 of the die's 1,980 windows). Electrical is open on 2 pins (below). Flat timing passes in both modes
at SS and FF (setup +5.4 ps, hold +4.3 ps), and so do flat IR (2.243%), the floorplan targets, the scan flush and
the four-state reset run. Flat clock insertion and skew do not (below). `make handoff` collects the complex's
views and checks them: every bus agrees with sign-off within 0.2 ps except the `core_rst_n` bound (below).

Open:

- Slew: 2 pins over the 320 ps limit at SS (`ccx_top:electrical`), `place27340/A` at 0.3207 ns and
  `place27349/A` at 0.3206 ns, the router port's buffers on tile 2's event outputs, which reach the port from the
  tile's pin unbuffered. Through the derated views the tile's outputs come with the slower edge of the tile's own
  wire. A buffer at each such tile pin needs a route: with only the changed nets and their neighbours routed again,
  the detailed router stopped on DRT-1231 (`runs/top_eco_round7.rst`), and a route of every net takes over an hour,
  which did not fit before this landing.
- Flat clock insertion of 557.8 to 693.6 ps against the 595 ps cap, and skew of 135.8 ps against 100 ps
  (`flat_clock`; 526.1 to 676.9 ps and 150.8 ps on `top_held_events`, 535.7 to 674.4 ps and 138.7 ps on
  `top_eco_round6`). Delay buffers on the top's 12 earliest registers and split slow leaves took the skew down, but
  the seventh round's route of every net laid the trunk's wires anew, and the tiles' registers came 6 to 16 ps
  later. A clock ECO on the routed top came out worse (`runs/top_clock_eco.rst`, run `top_clock_eco`), and a tree
  built again at the clock-tree stage was studied to the global route in a work tree of its own
  (`runs/top_cts_rework.rst`, its changes in `runs/top_cts_rework.diff`, not in the flow): longer trunk stages,
  SLVT tree cells, clock gates of three times the least drive on a root of their own and slow leaves cut in two
  took the tile pins from 361 to 310 ps and the top's registers to 451 to 545 ps on the clock-tree stage's
  estimates, but at the global route the western columns' pins came up to 41 ps after the eastern ones, since the
  global router lays the trunk's runs largely on M4 although the clock nets are given M6 to M8. The trunk has to
  be kept on M6 and M7 by construction before the tree can be judged and taken into the flow; then the top is
  routed again with its ECO rounds, a run longer than a session.
- Hand-off (`handoff`): the check fails on `core_rst_n`'s setup bound only (`set_max_delay` with
  `-ignore_clock_latency`), which the slow models read 8.1 ps optimistic in both modes; the cause has not been
  traced. Each output keeps one arc, so the slow model is optimistic for a hold check at SS (up to 23.7 ps on the
  tile) and the fast model for a setup check at FF (up to 13.9 ps), neither a corner at which the complex is
  signed off. The 36 scan outputs keep their functional-mode arcs as written, since no path of that mode reaches
  them.
- The eighth round's grid rework (`flow/scripts/top_grid_eco.tcl`) leaves tiles 0 and 4, whose middles lie in a
  gap between bump bands, as the worst (1.44% and 1.51%). The new M8 pieces end 1 um apart, and the V8 array at a
  piece's end has the enclosure of the grid's own strap ends; signoff's drc check draws 396 of the die's 1,980
  windows, and no other seed was run.
- The seventh round's sizing step counts a tile's pins, which the tile's view gives no slew limit, so it also sized
  the drivers of broadcast configuration nets into the tiles; the eighth round counts standard cells' pins only.
- `make top-ir` (our own IR analysis of the top) reads 0.15 points under signoff's check on the same layout: psm
  there takes the layers' resistance from the flow's per-micron figures (M8 and M9 from the extraction rules),
  where signoff's check gives them 0.401 Ohm a square. It is no part of `make signoff`; the flat IR check reads
  signoff's own map of the top.
- The ECO rounds' own estimates are optimistic for the long wires that they add (`axi_wready`: +122 ps on the
  fourth round's estimate, +3.0 ps routed; +126.7 ps and -13.7 ps in `top_eco_round6_chains`), and the
  estimate's summary line (`eco_slacks`) names the worst path of the first path group only; the fourth and fifth
  rounds also note the worst over all groups.
- The far-sink part of `flow/scripts/top_eco2.tcl` repeats the tile ECO's (`tile_eco.tcl`), the path points of
  `top_eco4.tcl` repeat `top_eco2.tcl`'s, and `top_eco7.tcl` and `top_eco8.tcl` repeat the leaf, sizing and row
  search of those in other forms; they are kept apart so that the stage inputs of the signed-off tile and of the
  earlier rounds do not change, and are to be shared at the next rebuild of those stages. `top_eco8.tcl` keeps its
  tile-output buffers behind `ECO_TILE_BUFFERS`, which the flow leaves at 0.
- The sixth round (`flow/scripts/top_trunk_plain.tcl`) mends the trunk's width on the routed database: the
  clock-tree stage still gives the trunk its rule of double width, which the rebuilt tree drops
  (`runs/top_cts_rework.diff`). Routing the trunk's 15 nets alone again stopped in the detailed router with
  DRT-1231 on an untouched flop's pin (`runs/top_eco_round6.rst`).
- `make signoff` has not yet run in one go from a clean checkout. The tile of this RTL was built from an empty
  build folder in one make run (2 h 35 min on 8 threads), and the top's stages follow in other make runs
  (`make ccx_top-views`), each from committed files. A whole run, with about 1.5 hours for the top to its global
  route, 1 hour for its detailed route, about 9 hours for its eight ECO rounds and 1.5 hours of sign-off, is longer
  than a session.
- The tile's clock insertion of 209.3 ps at SS against the plan's 200 ps inside the tile (`tile_clock_budget`,
  run `tile_held_events`).
- Signoff's mutants check still names the five surviving mutants, since it does not read our proofs. All five
  are proved by `make mutant-proofs`: `ccx_request_queue.sv:117` only while `rq_out_valid` is high, and
  `ccx_return_buffer.sv:63` in a harness of the reset control, the whole return crossbar and cluster 7's buffer
  and writeback, with resets of at least four cycles and `scan_en` low (`runs/mutant_proofs.rst`).
- `signoff/pending` lists every open item with its figure.
