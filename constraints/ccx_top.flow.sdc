# Churchill-CCX top, constraints read by the implementation flow

source constraints/ccx_top.func.sdc

# The flow leaves scan_en free, so that shift paths also get hold repair.
unset_case_analysis [get_ports scan_en]

# The flow's check of unconstrained endpoints does not count a set_max_delay from a port that has no
# input delay, so the flow gives the asynchronous resets one. Their bound is still the set_max_delay.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock mem_clk [get_ports mem_rst_n]

# scan_en changes only between shift and capture, under the 10 ns shift clock, and is held low in
# functional operation. The flow gives its fan-out over the whole die eight core_clk cycles, so that
# the enable tree is not built for a single functional cycle.
set_multicycle_path 8 -setup -from [get_ports scan_en]
set_multicycle_path 7 -hold -from [get_ports scan_en]
# To mem_clk registers the core-to-mem crossing bound below would take the place of the multicycle
# (a set_max_delay outranks it) and give the enable one core_clk cycle: the flow gives it the same
# eight cycles as a bound of its own. Sign-off times scan_en in the shift mode, at the shift clock.
set_max_delay 9412 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks mem_clk]

# Tiles' clock latency, until the top has its own tree
source constraints/ccx_top.tile_latency.sdc
