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

The routed tile of run `tile_grid` (commit of this README's tile settings).

## Targets

Timing is at the SS corner (0.63 V, 100 C), and hold also at FF. Figures come from the commit that carries this
README and the runs named in the last column, whose records are in `runs/` (flow figures), or from
`signoff run signoff/ccx_tile.toml --record` (the tile's whole run on `tile_grid`, `runs/tile_grid.rst`) and
`signoff run signoff/ccx_top.toml --only lock,design,bench,coverage,mutants` (bench figures). Top figures come from
placement with ideal clocks or from the clock-tree stage's estimates, so they are not sign-off figures. The
design is not signed off.

| target | limit | measured | run |
|---|---|---|---|
| core_clk, tile | 1.1765 ns, no negative slack | routed, sign-off extraction: -5.7 ps setup at SS on one endpoint (reset input to a clock-gate enable), +6.8 ps hold at FF; signoff `slack` open | `tile_grid` |
| core_clk, top | 1.1765 ns, no negative slack | placed: no setup violation (ideal clocks); after the clock tree and its repair, in the flow's view: -110.9 ps setup, +5.0 ps hold with 12,283 hold buffers; not routed | `top_place_scan_bound`, `top_clock_route` |
| placed timing within 5% of the period | WNS no worse than -59 ps at both levels | tile +63.4 ps, top no violation after the placement repair | `tile_place_4threads`, `top_place_scan_bound` |
| mem_clk | 1.8762 ns, no negative slack | not yet measured with a tree | |
| scan shift | 100 MHz (10 ns) on both clocks | tile: signoff `slack` passes in shift mode; top not yet | `tile_route` |
| router port | 470 ps input and output delay | set in the SDC; early check passes | `make ci` (`--early`) |
| memory port | 940 ps against mem_clk | set in the SDC; early check passes | `make ci` (`--early`) |
| utilization of the tile | 54% | 54.2% placed, 57.5% routed | `tile_grid` |
| channels between tiles | at most 10 um | 9.72 um (180 sites, whole M5 tracks) | top floorplan setting |
| top outline | about 2 to 1 | 547.992 x 316.44 um, 1.73 to 1 | top floorplan setting |
| clock insertion delay | at most 595 ps, corner pin to any flop | estimates at the clock-tree stage: the trunk reaches the eight tile pins at 371 ps (trunk read at half M5's resistance) to 437 ps (M5), the tile adds 188 to 266 ps from its pin, so about 560 to 700 ps flat: not met; not measured on a routed top | `top_cts_clones`, `tile_route` |
| clock skew | at most 100 ps | tile alone: 48.9 ps (signoff's figure); top's own registers within 110 ps (1% to 99%) on estimates; flat not measured | `tile_grid`, `top_cts_clones` |
| SLVT cells | at most 28% | 0% (the flow maps to RVT and LVT only) | `tile_route` |
| static IR drop, flat | at most 3% per rail at 1.25 times the power-virus power | not yet measured; the tile alone would give 0.92% on VDD at 1.25 times its power (its 0.74% scaled, the static drop being linear in the current) | `tile_grid`, `scripts/flat_ir.py` |
| static IR drop, top | 2.0% at the workload's power | at SRAM power alone: VDD 2.21%, VSS 1.00% (534.546 um die) | `ir_early_top` |
| static IR drop, tile | 0.4% at the workload's power | 0.74% on VDD, 0.69% on VSS at 47.1 mW (1.37% before the denser grid); worst in two rows above the bank macros | `tile_grid` |
| synthesized cells, tile | at most 1.5 x 44,000 | 20,814 (THREADS = 4) | `tile_route` |
| placed instances per tile | planned 22,000 | 23,204 placed; 25,619 cells routed with the clock tree and hold buffers, 8 macros and no fill counted (THREADS = 4, the smallest setting) | `tile_grid` |
| synthesized cells, top's own logic | at most 1.5 x 36,000 | 43,057 (planned 18,000) | top synthesis |
| issue rate, power-virus workload | at least 6,000 per 1,000 cycles | 7,554 | bench `+test=workload` |
| issue rate, best run | at least 7,800 per 1,000 cycles | 7,895 | bench `+test=compute` |
| load latency | at most 11 cycles, issue to register write | 11 cycles | bench `+test=remote` |
| mutants | 85% of 30 and 70% of 20 in control | pass (top run: 6 survivors listed; tile run: 5) | `signoff run --only mutants` |
| coverage | 90% of lines and branches | 100% of lines and branches (tile run); the top's coverage check passes and runs in CI | `tile_grid` |
| sign-off | SIGNOFF PASS at every level | tile OPEN (ir, slack in `signoff/pending`); top not run | `tile_grid` |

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
both levels placed on their designed floorplans within 5% of the period at SS, and the tile routed to GDS with
its second whole sign-off run (OPEN: 26 passed; clocks, electrical and the tile's hold margin now pass).

Open:

- The tile: IR drop 0.74% against its 0.4% share, in two rows above the bank macros where the macro grid's
  halo keeps the core's M5 straps away (the next grid change is written up in `runs/tile_grid.rst`, not
  run), and one setup miss of 5.7 ps at SS (reset input to a clock-gate enable) that needs an ECO stage,
  which is not written yet. The tile's mean internal clock latency is 203.0 ps against the plan's 200 ps.
- The top's clock tree is built in the flow (trunk in 85 um stages of BUFx16f on double-width wires, a
  register tree from the spine's centre, 24 clock-gate clones, balance against the tiles), but on the
  clock-tree stage's estimates the flat insertion is about 560 to 700 ps against the 595 ps cap, and the
  repair after the tree leaves about -110 ps of setup (configuration data to the far tiles, and tile outputs
  into the crossbars' clock-gate enables, whose gates are clocked about 100 ps before their registers).
  Hold after the tree took 12,283 hold buffers to reach +5 ps, mostly on scan shifts between neighbours
  on different leaves (`runs/top_clock_route.rst`).
- The top is not routed. The global router saw no M7 capacity over the tiles while M7 was its top layer;
  the flow now names M8 a routing layer for the routers and blocks it over the whole die, which took a
  probe's overflow from 11,650 to 219 gcells. With that, the full run's global route (`top_clock_route`)
  still overflowed in 15,229 gcells after five extra iterations and 7,986 after ten, now inside the spine's
  centre and at its west end, horizontally: the 64.8 um spine carries both crossbars and the line fill. No top run has reached
  detailed routing, so every sign-off check of the top that reads a routed database is open, and so are the
  flat timing, flat clock, flat IR, floorplan-target, scan-shift and four-state checks on the routed top.
- The tile's views that the top's runs in `runs/top_clock_route.rst` read come from `tile_route`, not `tile_grid`.
- The early top-grid IR analysis still misses the top's 2.0% share on VDD (2.21% at SRAM power alone) and
  was not repeated on the present die.
- `signoff/pending` lists every open item with its figure.
