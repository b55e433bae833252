# Churchill-CCX tile, functional mode (ps, fF)

# core_clk
create_clock -name core_clk -period 1176.5 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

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

# The SRAM macros have a typical view only, so their derate is doubled.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_64x21 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Port budgets against the mean clock arrival at the tile's registers
source /opt/signoff/sdc.tcl
set boundary [at_mean_arrival core_clk]

# Request crossbar
# A request word goes straight into the top's arbitration when the input buffer is empty (bypass,
# arbiter, grant and the stage's clock-gate enable in the same cycle), so the tile keeps 180 ps for
# the flop, the wire to the edge and the port buffer. At 630 ps the routed tile took 533 ps from
# its clock pin to rq_out_data at SS, and the top's arbitration missed setup by 164 ps.
set_output_delay {*}$boundary -max 960 [get_ports {rq_out_valid rq_out_data}]
set_output_delay {*}$boundary -max 630 [get_ports rq_in_credit]
set_output_delay {*}$boundary -min 0 [get_ports {rq_out_valid rq_out_data rq_in_credit}]
set_input_delay {*}$boundary -max 550 [get_ports {rq_in_valid rq_in_data rq_out_credit}]
set_input_delay {*}$boundary -min 0 [get_ports {rq_in_valid rq_in_data rq_out_credit}]

# Return crossbar, whose input buffers are bypassed into arbitration in the same way
set_output_delay {*}$boundary -max 960 [get_ports {rt_out_valid rt_out_data}]
set_output_delay {*}$boundary -max 630 [get_ports rt_in_credit]
set_output_delay {*}$boundary -min 0 [get_ports {rt_out_valid rt_out_data rt_in_credit}]
set_input_delay {*}$boundary -max 550 [get_ports {rt_in_valid rt_in_data rt_out_credit}]
set_input_delay {*}$boundary -min 0 [get_ports {rt_in_valid rt_in_data rt_out_credit}]

# Line-fill queue
set_output_delay {*}$boundary -max 630 [get_ports {lf_miss_valid lf_miss_line lf_done_*}]
set_output_delay {*}$boundary -min 0 [get_ports {lf_miss_valid lf_miss_line lf_done_*}]
set_input_delay {*}$boundary -max 550 [get_ports lf_miss_credit]
set_input_delay {*}$boundary -min 0 [get_ports lf_miss_credit]
set_input_delay {*}$boundary -max 700 [get_ports lf_fill_*]
set_input_delay {*}$boundary -min 0 [get_ports lf_fill_*]

# Configuration and events
set_input_delay {*}$boundary -max 700 [get_ports cfg_in_*]
set_input_delay {*}$boundary -min 0 [get_ports cfg_in_*]
set_output_delay {*}$boundary -max 700 [get_ports {evt_out_valid evt_out_data}]
set_output_delay {*}$boundary -min 0 [get_ports {evt_out_valid evt_out_data}]
set_input_delay {*}$boundary -max 550 [get_ports evt_out_credit]
set_input_delay {*}$boundary -min 0 [get_ports evt_out_credit]

# Reset and identity
set_input_delay {*}$boundary -max 550 [get_ports {tile_rst_n tile_id}]
set_input_delay {*}$boundary -min 0 [get_ports {tile_rst_n tile_id}]

# Scan ports
set_input_delay {*}$boundary -max 550 [get_ports {scan_en scan_in}]
set_input_delay {*}$boundary -min 0 [get_ports {scan_en scan_in}]
set_output_delay {*}$boundary -max 630 [get_ports scan_out]
set_output_delay {*}$boundary -min 0 [get_ports scan_out]
