# Siegenite-TC top level
include = "signoff/siegenite_tc.limits.toml"
design = "designs/siegenite_tc.json"

[[mode]]
name = "func"
sdc = ["constraints/siegenite_tc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/siegenite_tc_shift.sdc"]

[files]
synth = "build/siegenite_tc/synth/netlist.v"
def = "build/siegenite_tc/final.def"
gds = "build/siegenite_tc/final.gds"

[[macro]]
name = "tc_tile"
lef = "build/tile_views/tc_tile.lef"
gds = "build/tc_tile/final.gds"
lib = { slow = "build/tile_views/tc_tile_ss.lib", typical = "build/tile_views/tc_tile_tt.lib", fast = "build/tile_views/tc_tile_ff.lib" }

# Scan is inserted in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# Ports that the specification's limits leave out
[[timing.port]]
name = "core_clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "fab_clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "core_rst_n"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_en"
driver = "BUFx4_ASAP7_75t_L"

# fab_rst_n is HRESETn and is timed as an AHB input
[[timing.port]]
name = "fab_rst_n"
input_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_L"

# Scan ports in functional mode get 40% of the core period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4444]
output_ns = [0.0, 0.4444]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Functional ports keep their budgets in shift mode
[[timing.port]]
name = "a_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "b_*"
modes = ["shift"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "l2_*"
modes = ["shift"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
