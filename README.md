# Churchill-CCX

Churchill-CCX is a processor complex of eight RV32I clusters in ASAP7 at 850 MHz. Each cluster interleaves four
hardware threads (THREADS, 4 to 8 accepted) cycle by cycle and issues one instruction per cycle whenever a thread
is ready. The clusters share a 32 KB direct-mapped cache that is split into eight banks by 32-bit word, and they
write each other's registers through a reserved address window, synchronized by scoreboard bits. A cluster and its
cache bank form one tile (`ccx_tile`), hardened once and placed eight times around a spine (`ccx_top`) that holds
the two crossbars, the line-fill queue, a 128-bit AXI4 memory port on its own 533 MHz clock, and a 64-bit router
port for configuration and events. The design is described in "Churchill-CCX specification", its ports in
"Churchill-CCX interface" and the review of the plan in "Churchill-CCX design review", all in doc/.

![placed tile](runs/ccx_tile_place.png)

## Targets

Timing is at the SS corner (0.63 V, 100 C), and hold also at FF. Figures come from the commit that carries this README and
the runs named in the last column, whose records are in `runs/` (flow figures) or come from
`signoff run signoff/ccx_top.toml --only lock,design,bench` (bench figures). Flow figures are at
placement or after the tile's clock tree, with placement parasitics, so they are not sign-off figures.

| target | limit | measured | run |
|---|---|---|---|
| core_clk, tile | 1.1765 ns, no negative slack | +63.4 ps setup placed; +3.8 ps setup and +3.9 ps hold (FF) after the clock tree | `tile_place_4threads`, `tile_cts` |
| core_clk, top | 1.1765 ns, no negative slack | -307 ps setup with the register guides (+2.9 ps without them) | `top_place_guided_grid`, `top_place_unguided` |
| placed timing within 5% of the period | WNS no worse than -59 ps at both levels | tile met, top missed | as above |
| mem_clk | 1.8762 ns, no negative slack | not yet measured at sign-off | |
| scan shift | 100 MHz (10 ns) on both clocks | not yet measured | |
| router port | 470 ps input and output delay | set in the SDC; early check passes | `make ci` (`--early`) |
| memory port | 940 ps against mem_clk | set in the SDC; early check passes | `make ci` (`--early`) |
| utilization of the tile | 54% | 54.1% | `tile_place_4threads` |
| channels between tiles | at most 10 um | 9.99 um (185 sites) | top floorplan setting |
| clock insertion delay | at most 595 ps, corner pin to any flop | tile alone: 164 to 278 ps (mean 208 ps) from its pin; flat not measured | `tile_cts` |
| clock skew | at most 100 ps | not yet measured flat | |
| SLVT cells | at most 28% | 0% (the flow maps to RVT and LVT only) | `tile_place_4threads` |
| static IR drop, flat | at most 3% per rail at 1.25 times the power-virus power | not yet measured | |
| static IR drop, top | 2.0% at the workload's power | at SRAM power alone: VDD 2.21%, VSS 1.00% | `ir_early_top` (rerun on the committed grid) |
| static IR drop, tile | 0.4% at the workload's power | not yet measured | |
| synthesized cells, tile | at most 1.5 x 44,000 | 20,822 (THREADS = 4) | `tile_synth_4threads` |
| placed instances per tile | planned 22,000 | 23,166 with taps (5% over, nearest of THREADS 4 to 8) | `tile_place_4threads` |
| synthesized cells, top's own logic | at most 1.5 x 36,000 | 41,820 (planned 18,000) | top synthesis, `runs/README.rst` |
| issue rate, power-virus workload | at least 6,000 per 1,000 cycles | 7,558 | bench `+test=workload` |
| issue rate, best run | at least 7,800 per 1,000 cycles | 7,896 | bench `+test=compute` |
| load latency | at most 11 cycles, issue to register write | 11 cycles (per-bank chains: 1,444 cycles against a bound of 1,451) | bench `+test=remote` |
| mutants | 85% of 30 and 70% of 20 in control | 28 of 30 and 16 of 20 (seed 2: 27 and 17) | `signoff run --only mutants` |
| coverage | 90% of lines and branches | 100% and 100% | `signoff run --only coverage` |
| sign-off | SIGNOFF PASS at every level | not signed off | |

## Build and test

```
make ci        # the test command: bench on both levels, tile flow through placement, floorplan check, early checks
make model     # Murphi model check of the line-fill protocol and the bank pipeline (outside CI)
make signoff   # rebuild every level from a clean checkout to GDS and run sign-off (hours)
```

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
(twelve runs, mutants and coverage above their bars), THREADS set to 4 from the cell count, the tile through
its clock tree on its designed floorplan, and the top placed on its designed floorplan.

Open:

- The top placed with its crossbar and reset registers beside their tiles misses timing by 307 ps. The
  failing paths are single-cycle loops that cross the spine twice: a tile output through a bypassed input
  buffer to an arbiter and back to the buffer's pop, the line-fill queue's done handling that pops another
  tile's miss buffer, and the event merge. They need an RTL register in each loop (see `runs/top_place.rst`).
- The early top-grid IR analysis led to M9 straps re-pitched under the bump columns and wider M8, but VDD
  still misses the top's 2.0% share at SRAM power alone (2.21%), at the die's corners. It needs a bump
  decision or a new split of the IR limit between the levels.
- No level is routed yet, so every sign-off check that reads a routed database, a final netlist or a GDS is
  open, as `signoff/pending` lists. The flat timing, flat clock, flat IR, scan-shift and four-state scripts
  are not written yet.
