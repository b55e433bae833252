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

## Targets

Timing is at the SS corner (0.63 V, 100 C), and hold also at FF. Figures come from the commit that carries this
README and the runs named in the last column, whose records are in `runs/` (flow figures), or from
`signoff run signoff/ccx_tile.toml` (the tile's whole run, `runs/tile_route.rst`) and
`signoff run signoff/ccx_top.toml --only lock,design,bench,mutants` (bench figures). Top figures are at placement
with ideal clocks, so they are not sign-off figures. The design is not signed off.

| target | limit | measured | run |
|---|---|---|---|
| core_clk, tile | 1.1765 ns, no negative slack | routed, sign-off extraction: +2.6 ps setup, +3.5 ps hold (FF); signoff `slack` passes | `tile_route` |
| core_clk, top | 1.1765 ns, no negative slack | placed: -5.0 ps setup, +47.7 ps hold (ideal clocks); no clock tree yet | `top_place_strip` |
| placed timing within 5% of the period | WNS no worse than -59 ps at both levels | tile +63.4 ps, top -5.0 ps (-13.3 ps before the placement repair) | `tile_place_4threads`, `top_place_strip` |
| mem_clk | 1.8762 ns, no negative slack | not yet measured with a tree | |
| scan shift | 100 MHz (10 ns) on both clocks | tile: signoff `slack` passes in shift mode; top not yet | `tile_route` |
| router port | 470 ps input and output delay | set in the SDC; early check passes | `make ci` (`--early`) |
| memory port | 940 ps against mem_clk | set in the SDC; early check passes | `make ci` (`--early`) |
| utilization of the tile | 54% | 54.2% placed, 57.0% routed | `tile_route` |
| channels between tiles | at most 10 um | 9.72 um (180 sites, whole M5 tracks) | top floorplan setting |
| top outline | about 2 to 1 | 547.992 x 316.44 um, 1.73 to 1 | top floorplan setting |
| clock insertion delay | at most 595 ps, corner pin to any flop | tile alone: 182 to 298 ps from its pin (mean 204.1 ps); the top's trunk reaches the tile pins at 423 ps, so about 720 ps flat: not met | `tile_route`, `top_cts_strip` |
| clock skew | at most 100 ps | tile alone already spreads 116 ps (flops to register-file macros); flat not measured | `tile_route` |
| SLVT cells | at most 28% | 0% (the flow maps to RVT and LVT only) | `tile_route` |
| static IR drop, flat | at most 3% per rail at 1.25 times the power-virus power | not yet measured; the tile alone gives 1.71% per rail at 1.25 times its power | `tile_route`, `scripts/flat_ir.py` |
| static IR drop, top | 2.0% at the workload's power | at SRAM power alone: VDD 2.21%, VSS 1.00% (534.546 um die) | `ir_early_top` |
| static IR drop, tile | 0.4% at the workload's power | 1.37% on each rail at 47.1 mW | `tile_route` |
| synthesized cells, tile | at most 1.5 x 44,000 | 20,814 (THREADS = 4) | `tile_route` |
| placed instances per tile | planned 22,000 | 23,204 placed, 27,199 routed with the clock tree and hold buffers (THREADS = 4, the smallest setting) | `tile_route` |
| synthesized cells, top's own logic | at most 1.5 x 36,000 | 43,057 (planned 18,000) | top synthesis |
| issue rate, power-virus workload | at least 6,000 per 1,000 cycles | 7,554 | bench `+test=workload` |
| issue rate, best run | at least 7,800 per 1,000 cycles | 7,895 | bench `+test=compute` |
| load latency | at most 11 cycles, issue to register write | 11 cycles | bench `+test=remote` |
| mutants | 85% of 30 and 70% of 20 in control | pass (top run: 6 survivors listed; tile run: 5) | `signoff run --only mutants` |
| coverage | 90% of lines and branches | passes (tile run) | `tile_route` |
| sign-off | SIGNOFF PASS at every level | tile OPEN (ir, clocks, electrical in `signoff/pending`); top not run | `tile_route` |

## Build and test

```
make ci        # the test command: bench on both levels, tile flow through placement, floorplan check, early checks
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
(twelve runs, mutants and coverage above their bars), THREADS set to 4 from the cell count, both levels placed
on their designed floorplans within 5% of the period at SS, and the tile routed to GDS with a whole sign-off
run.

Open:

- The top's clock tree. With a strip along the west edge for the trunk's first buffers, the trunk reaches the
  tile pins at 423 ps and the top's registers at 629 ps, balanced, but the flat insertion (about 720 ps) is
  over the 595 ps cap: the trunk runs at 0.67 ps/um against the 0.45 ps/um that the plan assumes
  (`runs/top_cts_trial.rst`). The flow's constraints also leave a false `scan_en` path under the crossing
  bound that the repair after the tree chases. The top is not routed, so every sign-off check of the top that
  reads a routed database is open.
- The tile's whole run is OPEN on IR drop (1.37% against its 0.4% share), clock slew (69 ps against 60 ps on
  36 clock pins) and one net's slew (0.344 ns against 0.32 ns). Its hold at FF (+3.5 ps) is under the 6 ps
  margin that the plan keeps.
- The tile alone spreads 116 ps of clock arrival, over the 100 ps flat skew cap, mostly from its register-file
  macros.
- The early top-grid IR analysis still misses the top's 2.0% share on VDD (2.21% at SRAM power alone) and
  needs a bump decision or a new split, and was not repeated on the present die. The tile alone already takes
  1.71% of the flat 3% at 1.25 times its power, more than its share.
- The flat timing, flat clock and flat IR scripts, the floorplan-target script and the scan-shift and
  four-state simulations are written and run by `make signoff`, but wait for the routed top. `signoff/pending` lists every
  open item with its figure.
