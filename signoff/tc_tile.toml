# Siegenite-TC compute tile
include = "signoff/tc_tile.limits.toml"
design = "designs/tc_tile.json"

[[mode]]
name = "func"
sdc = ["constraints/tc_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tc_tile_shift.sdc"]

[files]
synth = "build/tc_tile/synth/netlist.v"
def = "build/tc_tile/final.def"
gds = "build/tc_tile/final.gds"

# Scan is inserted in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# Ports, all timed against core_clk
[[timing.port]]
name = "core_clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_en"
driver = "BUFx4_ASAP7_75t_L"

# Scan ports in functional mode get 40% of the period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# The spine takes 70% of the period on paths into and out of the tile
[[timing.port]]
name = "*"
input_ns = [0.0, 0.777]
output_ns = [0.0, 0.777]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Power at the workload, typical corner, for release 1.1
[[goal]]
figure = "power_mw"
max = 7.4
