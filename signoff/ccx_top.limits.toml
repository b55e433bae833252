# Churchill-CCX top: the specification's limits for the spine and the assembled complex.
kind = "block"
kit = "asap7"
cells = 36000                  # twice the planned 18,000 instances of the top's own logic

[limits]
ir_drop_pct = 2.0              # top share of 2.4% at workload power (3% at 1.25 times that power)

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"                  # the SRAMs are macros of the tile: each tile copy counts with its own run's power

[timing]
max_delay_ns = 1.1765          # bound on a core_clk and mem_clk crossing

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.1765             # 850 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["mem_clk"]
modes = ["func"]
period_ns = 1.8762             # 533 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = ["rtr_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.940]        # against mem_clk
output_ns = [0.0, 0.940]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_issue_per_kcycle"       # power-virus workload run, instructions issued per 1,000 core_clk cycles over all clusters
min = 6000

[[goal]]
figure = "bench_max_issue_per_kcycle"   # best run, the compute run in which every thread is always ready
min = 7800
