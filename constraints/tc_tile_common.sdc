# Tile common constraints

# Clock uncertainty
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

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

# Clock reference
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]

# Spine, core_clk
# The spine's flops and wires take 70% of the 1111 ps cycle on paths into and out of the tile.
set spine_share [expr {0.7 * 1111}]
set spine_inputs [get_ports {core_rst_n op_valid op_slot op_first op_a op_b drain_valid drain_slot}]
set_input_delay {*}$core_arrival -max $spine_share $spine_inputs
set_input_delay {*}$core_arrival -min 0 $spine_inputs
set_output_delay {*}$core_arrival -max $spine_share [get_ports res_data]
set_output_delay {*}$core_arrival -min 0 [get_ports res_data]
