# Churchill-CCX tile: the specification's limits for the hardened partition.
kind = "block"
kit = "asap7"
cells = 44000                  # twice the planned 22,000 instances, a ceiling on the synthesized netlist

[limits]
ir_drop_pct = 0.4              # tile share of 2.4% at workload power (3% at 1.25 times that power)

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"
macro_mw = { fakeram_256x64 = 2.4, fakeram_256x128 = 4.0, fakeregfile_128x64 = 3.0, fakeram7_64x21 = 0.6 }

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.1765             # 850 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]
