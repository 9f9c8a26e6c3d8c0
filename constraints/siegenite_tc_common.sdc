# Siegenite-TC common constraints

# Clock uncertainty
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fab_clk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Input drive
# Set skip_driving_cells to 1 before reading the constraints to write timing views, because the timing model
# would count the clock port's driver into every arc.
if {!([info exists ::skip_driving_cells] && $::skip_driving_cells)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
}

# Output load
set_load 10 [all_outputs]

# Clock references
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set fab_arrival [at_mean_arrival fab_clk]

# Operand A, core_clk
set_input_delay {*}$core_arrival -max 500 [get_ports {a_data a_valid}]
set_input_delay {*}$core_arrival -min 0 [get_ports {a_data a_valid}]
set_output_delay {*}$core_arrival -max 500 [get_ports a_ready]
set_output_delay {*}$core_arrival -min 0 [get_ports a_ready]

# Operand B, core_clk
set_input_delay {*}$core_arrival -max 555 [get_ports {b_data b_valid}]
set_input_delay {*}$core_arrival -min 0 [get_ports {b_data b_valid}]
set_output_delay {*}$core_arrival -max 555 [get_ports b_ready]
set_output_delay {*}$core_arrival -min 0 [get_ports b_ready]

# Results, core_clk
set_input_delay {*}$core_arrival -max 500 [get_ports res_ready]
set_input_delay {*}$core_arrival -min 0 [get_ports res_ready]
set_output_delay {*}$core_arrival -max 500 [get_ports {res_data res_valid}]
set_output_delay {*}$core_arrival -min 0 [get_ports {res_data res_valid}]

# L2 pass-through, core_clk
set_input_delay {*}$core_arrival -max 555 [get_ports l2_in]
set_input_delay {*}$core_arrival -min 0 [get_ports l2_in]
set_output_delay {*}$core_arrival -max 555 [get_ports l2_out]
set_output_delay {*}$core_arrival -min 0 [get_ports l2_out]

# Core reset
# Bound core_rst_n to one core_clk period from the pin, with no input delay, because it is asynchronous and
# enters a two-flop synchronizer.
set_max_delay 1111 -ignore_clock_latency -from [get_ports core_rst_n]
# Drop its hold check, because the synchronizer takes the reset at whichever edge it meets.
set_false_path -hold -from [get_ports core_rst_n]

# AHB-Lite and fab reset, fab_clk
set ahb_inputs [get_ports {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready fab_rst_n}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata}]
set_input_delay {*}$fab_arrival -max 1000 $ahb_inputs
set_input_delay {*}$fab_arrival -min 0 $ahb_inputs
set_output_delay {*}$fab_arrival -max 1000 $ahb_outputs
set_output_delay {*}$fab_arrival -min 0 $ahb_outputs

# Crossings
# Bound core_clk to fab_clk paths to one core_clk period, because the clocks are asynchronous and each such
# path ends in a synchronizer whose latency the register map counts on.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# Bound fab_clk to core_clk paths to one core_clk period, so that the held STEPS value and clear mask settle
# before the synchronized signal that qualifies them.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# Drop hold from core_clk to fab_clk, because the clocks have no fixed phase and the synchronizers take any arrival.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
# Drop hold from fab_clk to core_clk, because the clocks have no fixed phase and the synchronizers take any arrival.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
