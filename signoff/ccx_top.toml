# Churchill-CCX top: the spine and the eight placed tiles
include = "signoff/ccx_top.bumps.toml"
design = "design.json"
# Eight tiles and the spine: every tool gets three times its usual time
patience = 3

[files]
synth = "build/ccx_top/results/asap7/ccx_top/base/1_2_yosys.v"
odb = "build/ccx_top/results/asap7/ccx_top/base/6_final.odb"
gds = "build/ccx_top/results/asap7/ccx_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ccx_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ccx_top.shift.sdc"]

# Kit macros inside the tiles, with our own models
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["models/fakeram7_64x21.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# The hardened tile. Its timing views are those that flow/scripts/view_derate.tcl moves onto the tile's own
# sign-off figures (make ccx_tile-derate): write_timing_model leaves out the derates and the resistance of
# the tile's wire between an output's driving cell and its pin.
[[macro]]
name = "ccx_tile"
lef = "build/ccx_tile/results/asap7/ccx_tile/base/ccx_tile.lef"
gds = "build/ccx_tile/results/asap7/ccx_tile/base/6_final.gds"
lib = { slow = "build/ccx_tile/derated/ccx_tile_slow.lib", typical = "build/ccx_tile/derated/ccx_tile_typical.lib", fast = "build/ccx_tile/derated/ccx_tile_fast.lib" }

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "mem_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and sampled into both clock domains by a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "mem_rst_n"]
modes = ["shift"]
reason = "the reset synchronizers stay plain flip-flops off the scan chains, so in shift the raw resets still reach only them"

[[crossing]]
scheme = "synchroniser"
from = ["u_read_command_fifo.write_gray", "u_read_command_fifo.read_gray",
        "u_write_command_fifo.write_gray", "u_write_command_fifo.read_gray",
        "u_read_beat_fifo.write_gray", "u_read_beat_fifo.read_gray",
        "u_write_response_fifo.write_gray", "u_write_response_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, of which one bit changes at a time"

[[crossing]]
scheme = "synchroniser"
from = ["u_write_response_fifo.write_binary[2]", "u_write_response_fifo.read_binary[2]"]
reason = "the top bit of a Gray pointer equals the top bit of the binary pointer, so synthesis keeps one flip-flop for both, under the binary name"

[[crossing]]
scheme = "qualified"
from = ["u_linefill.g_entry[*].g_word[*].stored_word"]
to = ["u_axi_master.axi_wdata", "u_axi_master.w_next_data"]
reason = "writeback words, held in their line-fill entry from before the write command is pushed until its B response, and captured on mem_clk only in the cycle that pops that command from its FIFO"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_tile*.scan_in"]
reason = "in functional mode scan_en is held at 0, so the first flip-flop of each tile chain takes its D input and never samples scan_in; the crossing is seen only through the tile's timing view, which does not show the scan mux"

[[crossing]]
scheme = "qualified"
from = ["u_read_command_fifo.g_entry*", "u_write_command_fifo.g_entry*",
        "u_read_beat_fifo.g_entry*", "u_write_response_fifo.g_entry*"]
reason = "FIFO words, read only after the synchronized write pointer shows them written"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped to scan flip-flops after the floorplan and stitched into three core_clk chains and one mem_clk chain after the first placement"

# Fixed AXI4 burst fields
[[allow]]
what = "constant_output"
names = ["axi_awlen", "axi_arlen"]
reason = "every burst is two beats, so the length field is always 1"

[[allow]]
what = "constant_output"
names = ["axi_awsize", "axi_arsize"]
reason = "every beat carries 16 bytes, so the size field is always 4"

[[allow]]
what = "constant_output"
names = ["axi_awburst", "axi_arburst"]
reason = "every burst increments, so the burst field is always INCR (1)"

[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]",
         "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]"]
reason = "a line is 32 bytes and every burst moves a whole line, so each address is 32-byte aligned"

[[allow]]
what = "unread_input"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "only bit 1 of a response tells an error (SLVERR, DECERR) from OKAY and EXOKAY, which the queue treats alike"

[[allow]]
what = "constant_output"
names = ["rtr_out_data[63]"]
reason = "the event kinds run from 1 to 5, so the top bit of the kind field (bits 63 to 60) is always 0"
