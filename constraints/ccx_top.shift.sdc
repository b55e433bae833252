# Churchill-CCX top, scan shift mode (ps, fF)

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# mem_clk
create_clock -name mem_clk -period 10000 [get_ports mem_clk]
set_clock_uncertainty -setup 35 [get_clocks mem_clk]
set_clock_uncertainty -hold 8 [get_clocks mem_clk]

# scan_en held high, so that every chain shifts
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Tester ports
source /opt/signoff/sdc.tcl
set core_tester [at_mean_arrival core_clk]
set mem_tester [at_mean_arrival mem_clk]

set core_inputs [get_ports {rtr_in_valid rtr_in_data rtr_out_ready scan_en}]
set core_outputs [get_ports {rtr_in_ready rtr_out_valid rtr_out_data}]
for {set chain 0} {$chain < 35} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_tester -max 4000 $core_inputs
set_input_delay {*}$core_tester -min 0 $core_inputs
set_output_delay {*}$core_tester -max 4000 $core_outputs
set_output_delay {*}$core_tester -min 0 $core_outputs

set mem_inputs [get_ports -filter "direction == input" {axi_* scan_in[35]}]
set mem_outputs [get_ports -filter "direction == output" {axi_* scan_out[35]}]
set_input_delay {*}$mem_tester -max 4000 $mem_inputs
set_input_delay {*}$mem_tester -min 0 $mem_inputs
set_output_delay {*}$mem_tester -max 4000 $mem_outputs
set_output_delay {*}$mem_tester -min 0 $mem_outputs

# Tile outputs tied off inside the tile
# No event cause reaches 8, so the tile ties evt_out_data[38] low and its timing model has no arc
# to that pin. The constant is stated here, so that the event buffers' top bit is not left untimed.
set_case_analysis 0 [get_pins {u_tile*/evt_out_data[38]}]
# At THREADS = 4 the thread fields need two of their three bits, so the tile also ties the top
# bit of the thread in its requests and its events.
set_case_analysis 0 [get_pins {u_tile*/rq_out_data[73] u_tile*/evt_out_data[34]}]

# Resets
# core_rst_n and mem_rst_n are asserted asynchronously and reach only the first stages of their
# synchronizers, so they are bounded by one core_clk period and have no hold check.
set_max_delay 1176.5 -ignore_clock_latency -from [get_ports {core_rst_n mem_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n mem_rst_n}]

# Crossings between core_clk and mem_clk
# The functional crossings are still there in shift, so they keep the bound of the functional mode
# and no hold check.
set_max_delay 1176.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mem_clk]
set_max_delay 1176.5 -ignore_clock_latency -from [get_clocks mem_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mem_clk]
set_false_path -hold -from [get_clocks mem_clk] -to [get_clocks core_clk]
