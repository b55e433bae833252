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

Timing is at the SS corner (0.63 V, 100 C), and hold also at FF.

| target | limit | measured | run |
|---|---|---|---|
| core_clk | 850 MHz (1.1765 ns), no negative setup or hold slack | not yet measured | `make signoff`, signoff `slack` |
| mem_clk | 533 MHz (1.8762 ns), no negative setup or hold slack | not yet measured | `make signoff`, signoff `slack` |
| scan shift | 100 MHz (10 ns) on both clocks | not yet measured | `make signoff`, signoff `slack` (shift) |
| clock uncertainty | 35 ps setup, 8 ps hold | not yet measured | signoff `sdc` |
| router port | 470 ps input and output delay, BUFx4 driver, 10 fF load | not yet measured | signoff `sdc`, `slack` (ccx_top) |
| memory port | 940 ps input and output delay against mem_clk | not yet measured | signoff `sdc`, `slack` (ccx_top) |
| ports in shift mode | 4.0 ns input and output delay | not yet measured | signoff `sdc` |
| clock crossings | bounded to 1.1765 ns | not yet measured | signoff `constrained`, `crossings` (ccx_top) |
| utilization of the tile | 54% | not yet measured | floorplan check in `make ci` |
| channels between tiles | at most 10 um | not yet measured | top floorplan run |
| clock insertion delay | at most 595 ps from the corner pin to any flop | not yet measured | flat clock script in `make signoff` |
| clock skew | at most 100 ps | not yet measured | flat clock script in `make signoff` |
| SLVT cells | at most 28% of cells | not yet measured | `make signoff` |
| static IR drop, flat | at most 3% per rail at 1.25 times the power-virus power | not yet measured | flat IR script in `make signoff` |
| static IR drop, tile | 0.4% at the workload's power | not yet measured | signoff `ir` (ccx_tile) |
| static IR drop, top | 2.0% at the workload's power | not yet measured | signoff `ir` (ccx_top) |
| SRAM power for IR | 256x64 2.4 mW, 256x128 4.0 mW, 128x64 1R1W 3.0 mW, 64x21 0.6 mW | not yet measured | signoff `power`, `ir` |
| routing layers, tile | signals and supply up to M6 | not yet measured | signoff `routing` (ccx_tile) |
| routing layers, top | signals up to M7, supply up to M9 | not yet measured | signoff `routing` (ccx_top) |
| synthesized cells, tile | at most 1.5 x 44,000 = 66,000 | not yet measured | signoff `size` (ccx_tile) |
| synthesized cells, top's own logic | at most 1.5 x 36,000 = 54,000 | not yet measured | signoff `size` (ccx_top) |
| issue rate, power-virus workload | at least 6,000 instructions per 1,000 cycles | not yet measured | `+test=workload` |
| issue rate, best run | at least 7,800 instructions per 1,000 cycles | not yet measured | `+test=compute` |
| load latency | at most 11 cycles from issue to register write, without contention | not yet measured | `+test=remote` |
| sign-off | SIGNOFF PASS at every level | not yet measured | `make signoff` |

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

Not signed off. The flow is written through placement, and no target above has been measured yet.
