# Churchill-CCX tile, hardened once and placed eight times
include = "signoff/ccx_tile.limits.toml"
design = "designs/ccx_tile.json"

[files]
synth = "build/ccx_tile/results/asap7/ccx_tile/base/1_2_yosys.v"
odb = "build/ccx_tile/results/asap7/ccx_tile/base/6_final.odb"
gds = "build/ccx_tile/results/asap7/ccx_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ccx_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ccx_tile.shift.sdc"]

# Kit macros, with our own models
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

# Port budgets against the mean clock arrival at the tile's registers. The inputs broadcast from the
# line-fill queue and the router port cross up to 500 um of spine, and so do the events on their way
# to the router port; the rest meet registers beside the tile or within 300 um of it.
[[timing.port]]
name = ["lf_fill_*", "cfg_in_*"]
modes = ["func"]
input_ns = [0.0, 0.700]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["evt_out_valid", "evt_out_data"]
modes = ["func"]
output_ns = [0.0, 0.700]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.630]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Constant outputs
[[allow]]
what = "constant_output"
names = ["evt_out_data[38]"]
reason = "event causes run from 0 to 6, so the top bit of the 4-bit cause field is always 0"

[[allow]]
what = "constant_output"
names = ["rq_out_data[73]", "evt_out_data[34]"]
reason = "at THREADS = 4 a thread number needs two of the three bits of its field, so the top bit of the thread in requests and events is always 0"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["rq_in_data[32]", "rq_in_data[33]", "rq_in_data[34]"]
reason = "bits [34:32] of a request are its bank, on which the crossbar routes, so every request that reaches a bank carries that bank's own number"

[[allow]]
what = "unread_input"
names = ["rt_in_data[40]", "rt_in_data[41]", "rt_in_data[42]"]
reason = "bits [42:40] of a return are its destination cluster, on which the crossbar routes, so every return that reaches a cluster carries that cluster's own number"

[[allow]]
what = "unread_input"
names = ["cfg_in_data[0]", "cfg_in_data[1]"]
reason = "a start PC is word-aligned, so the tile ignores bits [1:0] of THREAD_START as the interface states"

[[allow]]
what = "unread_input"
names = ["cfg_in_data[32]", "cfg_in_data[33]", "cfg_in_data[34]", "cfg_in_data[35]", "cfg_in_data[36]",
         "cfg_in_data[37]", "cfg_in_data[38]", "cfg_in_data[39]", "cfg_in_data[40]", "cfg_in_data[41]",
         "cfg_in_data[42]", "cfg_in_data[43]", "cfg_in_data[44]", "cfg_in_data[45]", "cfg_in_data[46]",
         "cfg_in_data[47]", "cfg_in_data[48]", "cfg_in_data[49]", "cfg_in_data[50]", "cfg_in_data[51]",
         "cfg_in_data[52]", "cfg_in_data[53]"]
reason = "no packet that reaches the tiles (THREAD_START, THREAD_STOP, ICACHE_INVALIDATE) has a field in bits [53:32], which the interface lists as ignored"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped to scan flip-flops after the floorplan and stitched into four chains after the first placement"

# The floorplan check, fed a tile whose signal routing would reach M7
[[fault]]
name = "tile_routing_above_m6"
build = "sed -i 's/^export MAX_ROUTING_LAYER = M6$/export MAX_ROUTING_LAYER = M7/' flow/ccx_tile/config.mk"
command = "openroad -exit -no_splash scripts/check_floorplan.tcl"
says = "FAIL  tile_routing_layer"
needs = ["build/ccx_tile/results/asap7/ccx_tile/base/3_place.odb"]

# The floorplan check, fed a placed tile whose chains were never stitched
[[fault]]
name = "tile_unstitched"
build = "openroad -exit -no_splash tests/faults/unstitch_tile.tcl"
command = "openroad -exit -no_splash scripts/check_floorplan.tcl"
says = "FAIL  scan_chains"
needs = ["build/ccx_tile/results/asap7/ccx_tile/base/3_place.odb"]
