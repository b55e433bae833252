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
The top of this RTL, run `top_held_events` (this commit's RTL and flow), is `runs/ccx_top_place.png` placed and
`runs/ccx_top_route.png` routed without violations after its six ECO rounds (`make images`).

## Targets

Timing is at the SS corner (0.63 V, 100 C), and hold also at FF. Figures come from the runs named in the last
column, whose records are in `runs/`. The tile's come from `signoff run signoff/ccx_tile.toml --record` on
`tile_held_events` (this commit's RTL and flow, built from an empty build folder on 8 threads, `runs/held_events.rst`).
The top's come from run `top_held_events` (this commit's RTL and flow on the tile of `tile_held_events`,
`make ccx_top-views`, 11 threads to the route and 14 from its first ECO round on), routed with 0 violations after
each of its six ECO rounds, with `signoff run signoff/ccx_top.toml --only` every check but coverage, mutants, drc
and rebuilt, and the project's own flat clock, flat timing, top IR, floorplan, scan flush and four-state checks
(`runs/held_events.rst`); `runs/signoff.csv` holds its figures. Where a row names `top_eco_round6` (commit
1ed7ff6's RTL, in which a thread could lose a HALT), the check has not run on `top_held_events`. The design is not
signed off.

| target | limit | measured | run |
|---|---|---|---|
| core_clk, tile | 1.1765 ns, no negative slack | met: +3.3 ps at SS (request output `rq_out_data[75]` against its 630 ps budget), hold +6.1 ps at FF and +35.3 ps at SS, in both modes (signoff `slack` passes) | `tile_held_events` |
| core_clk, top | 1.1765 ns, no negative slack | met in signoff: setup +3.0 ps at SS (`u_tile4/rq_out_valid` into the request crossbar's input 4), hold +9.2 ps at FF and +28.6 ps at SS, every corner and mode; not met flat: -47.0 ps at SS on 60 endpoints, all in the request crossbar's input FIFOs behind the tiles' `rq_out_valid` (hold +28.6 ps at SS, +4.3 ps at FF flat), where the top's sign-off reads the tile through its underated Liberty view and the flat clock skew adds | `top_held_events` |
| placed timing within 5% of the period | WNS no worse than -59 ps at both levels | tile +63.4 ps, top no violation after the placement repair | `tile_place_4threads`, `top_place_scan_bound` |
| mem_clk | 1.8762 ns, no negative slack | met: +93.6 ps flat at SS (`u_axi_master.w_next_data[112]`) | `top_held_events` |
| scan shift | 100 MHz (10 ns) on both clocks | tile: met in shift mode (setup +5.39 ns, hold +6.1 ps at FF, `tile_held_events`); top: met in signoff's and the flat shift mode (hold +9.2 ps at FF in signoff, +4.3 ps flat); the scan flush passes on every chain | `tile_held_events`, `top_held_events` |
| router port | 470 ps input and output delay | set in the SDC; early check passes | `make ci` (`--early`) |
| memory port | 940 ps against mem_clk | set in the SDC; early check passes | `make ci` (`--early`) |
| utilization of the tile | 54% | 55.8% routed after both ECO rounds (signoff's figure; inside the project's 54% +/- 2) | `tile_held_events` |
| channels between tiles | at most 10 um | 9.72 um (180 sites, whole M5 tracks) | top floorplan setting |
| top outline | about 2 to 1 | 594.216 x 329.94 um, 1.80 to 1, with an 86.4 um spine (routed without violations; `scripts/floorplan_targets.tcl` passes) | `top_held_events` |
| clock insertion delay | at most 595 ps, corner pin to any flop | routed flat: 526.1 to 676.9 ps, mean 584.3 ps (not met; 535.7 to 674.4 ps on `top_eco_round6`). A tree built again at the clock-tree stage was studied to the global route and is not in the flow (`runs/top_cts_rework.rst`) | `top_held_events`, `top_cts_rework` |
| clock skew | at most 100 ps | routed flat: 150.8 ps (not met; 138.7 ps on `top_eco_round6`); tile alone: 44.1 ps (signoff's figure); the clock slew passes in the tile and fails at the top on 2 pins at TT (84.8 ps against 60, `ccx_top:clocks`) | `top_held_events`, `tile_held_events` |
| SLVT cells | at most 28% | 2.2% in the tile, 0.3% in the top (212 cells), 1.7% overall (scripts/floorplan_targets.tcl) | `top_held_events` |
| static IR drop, flat | at most 3% per rail at 1.25 times the power-virus power | 2.742% on VDD and 2.730% on VSS (met), from our own top map and the tile's sign-off map of the same tile build (`scripts/flat_ir.py`) | `top_held_events` |
| static IR drop, top | 2.0% at the workload's power | not met in signoff: 2.0586% on VDD (at `u_tile7`) and 2.0232% on VSS (`ccx_top:ir`), with the power check passing (391 mW at SS); our own analysis fed at the bumps (`scripts/top_ir.tcl`) reads 1.905% and 1.904% on the same layout; the early check on the grid at SRAM power alone passes (0.790% and 1.940%, `runs/ir_early_top.rst`) | `top_held_events`, `ir_early_top_m5_cut` |
| static IR drop, tile | 0.4% at the workload's power | 0.289% (1.82 mV) at 47.7 mW (met) | `tile_held_events` |
| synthesized cells, tile | at most 1.5 x 44,000 | 21,023 (THREADS = 4) | `tile_held_events` |
| placed instances per tile | planned 22,000 | 23,204 placed (`tile_place_4threads`); 25,502 placed cells in the routed tile after its ECO by signoff's count (THREADS = 4, the smallest setting) | `tile_held_events` |
| synthesized cells, top's own logic | at most 1.5 x 36,000 | 42,455 (planned 18,000) | `top_step_103` |
| issue rate, power-virus workload (each thread stores 0x55555555 and 0xAAAAAAAA alternately to its own two lines in each bank macro, 64 SW in a loop of 143 instructions) | at least 6,000 per 1,000 cycles | 7,554 | bench `+test=workload` |
| issue rate, best run | at least 7,800 per 1,000 cycles | 7,895 | bench `+test=compute` |
| load latency | at most 11 cycles, issue to register write | 11 cycles | bench `+test=remote` |
| mutants | 85% of 30 and 70% of 20 in control | pass (top run: 3 survivors; tile run: 2); all five are proved equivalent by `make mutant-proofs`, the return buffer's in the complex behind the return crossbar (`runs/mutant_proofs.rst`) | `signoff run --only mutants` |
| coverage | 90% of lines and branches | 100% of lines and branches (tile run); the top's coverage check passes and runs in CI | `tile_budget` |
| sign-off | SIGNOFF PASS at every level | tile: SIGNOFF PASS (`tile_held_events`, recorded in `runs/signoff.csv`, `runs/ccx_tile_signoff.txt`); top: SIGNOFF FAIL on `top_held_events`, 22 checks pass (slack, LVS, routing, equiv, gatesim, power and the rest), clocks fails (2 clock pins at TT), IR (2.06%) and electrical (4 pins at 0.3308 ns against 0.32 at SS) are open, drc not yet run on it (it passed on `top_eco_round6`'s GDS, `top_drc_round6`) | `top_held_events` |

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
and skew (`scripts/flat_clock.tcl`), the top's own IR drop fed at the bumps (`scripts/top_ir.tcl`, `make top-ir`),
which stands in for signoff's top IR check while the locked limits stop it, flat IR drop from the tile's and the
top's drop maps (`scripts/flat_ir.py`), the floorplan targets (`scripts/floorplan_targets.tcl`), a scan flush
through every chain (`scripts/scan_shift_sim.py`) and the four-state reset run in Icarus
(`scripts/four_state_sim.sh`). Each level's stages are also targets of their own (`ccx_tile-synth` to
`ccx_tile-final` and `ccx_tile-views`, `ccx_top-synth` to `ccx_top-final` and `ccx_top-views`, which writes the
complex's LEF and Liberty views like the tile's). `ccx_tile-eco` and `ccx_top-eco` run
each level's ECO on its routed database, `ccx_tile-eco2` the tile's second round on the first one's result, and
`ccx_top-eco2` and `ccx_top-eco3` the top's rounds for slew and then timing (`flow/scripts/top_eco2.tcl`), and
`ccx_top-eco4` its fourth round, which builds the memory port's chains again from the rows nearest each pin
(`flow/scripts/top_eco4.tcl`), `ccx_top-eco5` the same script again, and `ccx_top-eco6` the sixth round, which
draws the core_clk trunk's wires at the layers' own width (`flow/scripts/top_trunk_plain.tcl`); the finishing
stage reads the last round's result. `make images` draws the placed and routed levels into `runs/`. The flow's runs are pinned to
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
- SymbiYosys with Yices (mutant proofs)
- Python 3 (reference model and test case generator)
- the `signoff` command, which is the project's sign-off tool

## Status

Not signed off. RTL freeze is declared at commit 7779d78 (`doc/plan.rst`, RTL freeze): from here on an RTL change
needs a reason from a report, a review or a failing test. One such change came from a failing case: a thread that
was started again while its last HALT still waited in its tile could halt once more and lose that HALT. A start
now also waits until the thread's last event has left the tile, and the bench's config run holds the router's
events back while threads halt and restart (`runs/held_events.rst`). This RTL needs a new layout at both levels.

Closed: the specification, the interface, the integration notes and review table, the Murphi model check of the
line-fill protocol and the bank pipeline, the full RTL, the reference model and the self-checking bench (mutants
and coverage above their bars, coverage in CI, the five surviving mutants proved equivalent), THREADS set
to 4 from the cell count, and the tile of this RTL, rebuilt from an empty build folder, routed with its two ECO
rounds and signed off (run `tile_held_events`: SIGNOFF PASS, output setup +3.3 ps, hold +6.1 ps at FF, DRC, LVS,
IR 0.289%, clock slew 43.5 ps, and the faults check catches a placed tile without scan chains,
`runs/scan_check.rst`). The floorplan check in CI fails a placed tile on which no chain was stitched.

The top of this RTL was rebuilt on that tile (run `top_held_events`, `make ccx_top-views`, 11 threads to the
route and 14 from the first ECO round on) and routed with 0 violations after each of its six ECO rounds
(`runs/held_events.rst`). Its sign-off passes 22 checks, among them slack at every corner and mode (setup +3.0 ps
at SS, hold +9.2 ps at FF), LVS, routing, equiv, gatesim, power, structure, crossings, placement, macros, grid,
corners, parasitics and the constraint checks; our own top IR (1.905%), floorplan targets, scan flush and
four-state reset run pass on it, and so does our flat IR check (2.742%). Its clocks check fails and its IR and
electrical checks are open (below). Its drc check and `make handoff` have not run on it. On the top of commit 1ed7ff6's RTL
(`top_eco_round6`) the drc check passed on the sixth round's GDS (run `top_drc_round6`, the deck on the 396 of the
die's 1,980 windows that signoff draws; no other seed was run).

Open:

- The top of this RTL (`top_held_events`) is not signed off. Its clocks check fails on 2 clock pins at TT
  (`u_linefill.beat_words[119]` at 84.8 ps against 60; why the ECO rounds' leaf step left this leaf over has not
  been read), its IR check reads 2.0586% on VDD and 2.0232% on VSS against 2% (`ccx_top:ir`), and 4 data pins
  read 0.3308 ns against the 320 ps slew limit at SS (`ccx_top:electrical`). Its drc check and `make handoff` have
  not run on it. Items below that name `top_eco_round6` have not run on `top_held_events`.
- The ECO rounds' own summary lines (`FLW-0990 before`, `after repair`) give the worst path of the first path
  group that `find_timing_paths` returns (`mem_clk` on the top), not of the whole level, so their setup figure
  on the top is not the level's worst. The repair's own lines (`RSZ-0094` and its table) give the level's.
- The top's power check passes on the present locked limits (391 mW at SS on the workload, each tile at its own
  run's 47.72 mW); its IR check reads 2.0586% on VDD and 2.0232% on VSS against 2%, where our own analysis on the
  same layout reads 1.905% and 1.904% (`ccx_top:ir`); the difference between the two has not been traced.
- Hand-off: `make handoff` collects the complex's GDS, LEF, Liberty views, netlists, SPEF and a hand-off SDC per
  mode, and checks views and SDC against sign-off's port slacks. `write_timing_model` leaves out the 5% derates
  and counts each arc from an ideal clock edge, so `flow/scripts/view_derate.tcl` moves every arc of each view
  onto sign-off's figures of the routed layout before the views are collected (`doc/integration.rst`, section
  Timing at chip level). Tried on the finished tile (run `handoff_derate`, `runs/handoff_derate.rst`), the check
  passed in both modes, every bus within 0.1 ps of sign-off, where the views as written failed it by up to
  29.8 ps (`runs/handoff_trials.rst`). `make handoff` itself has not run on a routed complex of this RTL, so the
  top's views, its reset bounds and the typical view are not yet checked. Each output keeps one arc, so the slow
  view is optimistic for a hold check at SS (16.8 to 23.7 ps on the tile) and the fast view for a setup check at
  FF (8.8 to 13.9 ps), neither a corner at which the complex is signed off; an output's table is exact at the
  constraints' 10 fF only.
- The tile's views that the top's own sign-off reads are still written as `write_timing_model` leaves them,
  without the derates (`tile_view_derate`), so the top's sign-off sees the tile's part of each tile-to-top and
  top-to-tile path up to about 30 ps optimistic; flat timing reads the tile's netlist and sees past it. Moving
  them changes the top's inputs from its floorplan on, so it waits for the next layout of the top.
- Slew: 4 data pins over the limit at SS on `top_held_events`, the worst `place27826/A` and `eco_repeater_287/A`
  at 0.3308 ns against 0.32, repeaters of the memory port's rebuilt chains (1 pin at 0.324 ns on `top_eco_round6`,
  the BUFx2 output buffer of `axi_wdata[100]`). The fourth and fifth ECO rounds build the memory port's
  chains again from the row above each pin (`flow/scripts/top_eco4.tcl`), but only the chains that read slow
  on the round's extraction, and each round's whole reroute moves the wires of the others
  (`runs/top_eco_port_chains.rst`). A round at a threshold of 150 ps rebuilt 201 chains and moved the miss to
  another pin (0.377 ns) while setup and hold went negative, and was not kept (`top_eco_round6_chains`,
  `runs/top_eco_round6.rst`).
- Flat timing on `top_held_events`: -47.0 ps at SS on 60 endpoints, all in the request crossbar's input FIFOs
  behind the tiles' `rq_out_valid`, which the top's own sign-off reads at +3.0 ps through the tile's Liberty view
  (underated, `tile_view_derate`); the flat clock skew adds (-6.2 ps on 18 tile-to-return-crossbar paths on
  `top_eco_round6`). How much each cause contributes has not been separated.
- Flat clock insertion of 526.1 to 676.9 ps against the 595 ps cap, and skew of 150.8 ps against 100 ps, on
  `top_held_events` (535.7 to 674.4 ps and 138.7 ps on `top_eco_round6`, where the top's own registers alone
  spanned 535.7 to 674.4 ps and the tiles' registers 562.6 to 640.9 ps). A clock ECO on
  the routed top came out worse (`runs/top_clock_eco.rst`, run `top_clock_eco`), and a tree built again at the
  clock-tree stage was studied to the global route in a work tree of its own (`runs/top_cts_rework.rst`, its
  changes in `runs/top_cts_rework.diff`, not in the flow): longer trunk stages, SLVT tree cells, clock gates of
  three times the least drive on a root of their own and slow leaves cut in two took the tile pins from 361 to
  310 ps and the top's registers to 451 to 545 ps on the clock-tree stage's estimates, but at the global route
  the western columns' pins came up to 41 ps after the eastern ones, since the global router lays the trunk's
  runs largely on M4 although the clock nets are given M6 to M8. The trunk has to be kept on M6 and M7 by
  construction before the tree can be judged and taken into the flow; then the top is routed again with its
  ECO rounds, a run longer than a session.
- The ECO rounds' own estimates are optimistic for the long wires that they add (`axi_wready`: +122 ps on the
  fourth round's estimate, +3.0 ps routed; +126.7 ps and -13.7 ps in `top_eco_round6_chains`), and the
  estimate's summary line (`eco_slacks`) names the worst path of the first path group only; the fourth and fifth
  rounds also note the worst over all groups.
- The far-sink part of `flow/scripts/top_eco2.tcl` repeats the tile ECO's (`tile_eco.tcl`), and the path points of
  `top_eco4.tcl` repeat `top_eco2.tcl`'s; they are kept apart so that the stage inputs of the signed-off tile and of
  the earlier rounds do not change, and are to be shared at the next rebuild of those stages.
- The sixth round (`flow/scripts/top_trunk_plain.tcl`) mends the trunk's width on the routed database: the
  clock-tree stage still gives the trunk its rule of double width, which the rebuilt tree drops
  (`runs/top_cts_rework.diff`). Routing the trunk's 15 nets alone again stopped in the detailed router with
  DRT-1231 on an untouched flop's pin (`runs/top_eco_round6.rst`).
- `make signoff` has not yet run in one go from a clean checkout. The tile of this RTL was built from an empty
  build folder in one make run (2 h 35 min on 8 threads), and the top's stages follow in another
  (`make ccx_top-views`), each from committed files. A whole run, with about 1.5 hours for the top to its
  global route, 1 hour for its detailed route, 6 hours for its ECO rounds and 1.5 hours of sign-off, is longer
  than a session.
- The tile's clock insertion of 209.3 ps at SS against the plan's 200 ps inside the tile (`tile_clock_budget`,
  run `tile_held_events`).
- Signoff's mutants check still names the five surviving mutants, since it does not read our proofs. All five
  are proved by `make mutant-proofs`: `ccx_request_queue.sv:117` only while `rq_out_valid` is high, and
  `ccx_return_buffer.sv:63` in a harness of the reset control, the whole return crossbar and cluster 7's buffer
  and writeback, with resets of at least four cycles and `scan_en` low (`runs/mutant_proofs.rst`).
- `signoff/pending` lists every open item with its figure.
