# Churchill-CCX top, functional mode (ps, fF)

# core_clk
create_clock -name core_clk -period 1176.5 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# mem_clk
create_clock -name mem_clk -period 1876.2 [get_ports mem_clk]
set_clock_uncertainty -setup 35 [get_clocks mem_clk]
set_clock_uncertainty -hold 8 [get_clocks mem_clk]

# scan_en held low in functional operation
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets against the mean clock arrival at the top's registers
source /opt/signoff/sdc.tcl
set core_boundary [at_mean_arrival core_clk]
set mem_boundary [at_mean_arrival mem_clk]

# Router port
set_input_delay {*}$core_boundary -max 470 [get_ports {rtr_in_valid rtr_in_data rtr_out_ready}]
set_input_delay {*}$core_boundary -min 0 [get_ports {rtr_in_valid rtr_in_data rtr_out_ready}]
set_output_delay {*}$core_boundary -max 470 [get_ports {rtr_in_ready rtr_out_valid rtr_out_data}]
set_output_delay {*}$core_boundary -min 0 [get_ports {rtr_in_ready rtr_out_valid rtr_out_data}]

# Memory port
set_input_delay {*}$mem_boundary -max 940 [get_ports -filter "direction == input" axi_*]
set_input_delay {*}$mem_boundary -min 0 [get_ports -filter "direction == input" axi_*]
set_output_delay {*}$mem_boundary -max 940 [get_ports -filter "direction == output" axi_*]
set_output_delay {*}$mem_boundary -min 0 [get_ports -filter "direction == output" axi_*]

# Scan ports, chain 35 on mem_clk and the others on core_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_boundary -max 470 [get_ports [list scan_en {*}$core_scan_in]]
set_input_delay {*}$core_boundary -min 0 [get_ports [list scan_en {*}$core_scan_in]]
set_output_delay {*}$core_boundary -max 470 [get_ports $core_scan_out]
set_output_delay {*}$core_boundary -min 0 [get_ports $core_scan_out]
set_input_delay {*}$mem_boundary -max 470 [get_ports {scan_in[35]}]
set_input_delay {*}$mem_boundary -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$mem_boundary -max 470 [get_ports {scan_out[35]}]
set_output_delay {*}$mem_boundary -min 0 [get_ports {scan_out[35]}]

# Scan chains in functional operation
# scan_en is held low, so no flop takes its SI input and nothing captures scan_out. The chains of
# the far tiles cross the die from the west edge, and their setup is judged in the shift mode
# instead. Hold stays checked, so that the flow still repairs the shift paths.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]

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
# Every path between the two clocks is a Gray pointer into a synchronizer or a FIFO word read after
# its pointer has been synchronized, so each is bounded by one core_clk period instead of being timed
# as a single-cycle path between unrelated clocks, and none has a hold check.
set_max_delay 1176.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mem_clk]
set_max_delay 1176.5 -ignore_clock_latency -from [get_clocks mem_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mem_clk]
set_false_path -hold -from [get_clocks mem_clk] -to [get_clocks core_clk]
