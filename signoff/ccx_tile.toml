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
