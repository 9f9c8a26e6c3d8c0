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

# Power at the workload, typical corner, tiles included, for release 1.1
[[goal]]
figure = "power_mw"
max = 144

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

# Register map bits that no register holds
[[allow]]
what = "constant_output"
names = ["ahb_hrdata[18]", "ahb_hrdata[19]", "ahb_hrdata[20]", "ahb_hrdata[21]", "ahb_hrdata[23]",
         "ahb_hrdata[24]", "ahb_hrdata[25]", "ahb_hrdata[27]", "ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "no register has these read-data bits, and ID's constant bits lie elsewhere, so they read 0 as the register map states"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]",
         "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]",
         "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]",
         "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no writable register has bits above 15, and a transfer is taken on HTRANS[1] alone (NONSEQ and SEQ alike)"

# Crossings between core_clk and fab_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.active_q", "u_ahb_regs.clear_ack_q", "u_ahb_regs.clear_request_q", "u_ahb_regs.enable_q",
        "u_ahb_regs.flags_q", "u_result_drain.done_toggle_q", "u_ahb_regs.ctrl_request_q",
        "u_ahb_regs.ctrl_echo_q", "u_ahb_regs.jobs_gate_q", "u_ahb_regs.define_request_q", "u_ahb_regs.held_q"]
reason = "single-bit levels and toggles, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.clear_ack_q", "u_ahb_regs.ctrl_echo_q"]
gated_by = ["u_ahb_regs.define_request_q", "u_ahb_regs.held_seen_q"]
reason = "the acknowledge synchronizers clear when the fab side defines the handshakes, and it does so only while the core is seen holding its side at 0"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.clear_request_q", "u_ahb_regs.ctrl_request_q"]
gated_by = ["u_ahb_regs.u_define_request_sync.sync_q", "u_ahb_regs.define_request_seen_q", "u_ahb_regs.held_q"]
reason = "the request synchronizers clear while the core holds its side of the handshakes, and no request is sent from the fab reset that asked for the hold until the core has let go"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_sync.meta_q"]
reason = "the asynchronous core reset pin into its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync.in_reset_q"]
reason = "the core's reset state, read in the fab domain through a two-flop synchronizer as CORE_IN_RESET"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.clear_mask_q"]
to = ["u_ahb_regs.flags_q"]
reason = "the FLAGS clear mask is held from the request until its acknowledge, and is read only when the synchronized request toggles"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.steps_transfer_q"]
to = ["u_ahb_regs.core_last_step_q"]
reason = "the STEPS transfer register loads only when a value sent to the core raises ENABLE, sends wait for the core's echo of the last one, and the core takes it on the rising edge of the synchronized ENABLE before it echoes"
