# Siegenite-TC functional mode

# Clocks
create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name fab_clk -period 2500 [get_ports fab_clk]

# Scan off
# Hold scan_en at 0, its value outside test, so that the flops' data inputs and the clock gates' enables are timed.
set_case_analysis 0 [get_ports scan_en]

# Common budgets
source [file join [file dirname [info script]] siegenite_tc_common.sdc]

# Scan chains
# The ports still get delays here, at 40% of the period, because the library keeps setup and hold arcs on the
# deselected SI pins and scan_out follows the last flop of its chain. Chain 7 holds the fab_clk flops.
set_input_delay {*}$core_arrival -max 444.4 [get_ports {scan_in[71:8] scan_in[6:0]}]
set_input_delay {*}$core_arrival -min 0 [get_ports {scan_in[71:8] scan_in[6:0]}]
set_output_delay {*}$core_arrival -max 444.4 [get_ports {scan_out[71:8] scan_out[6:0]}]
set_output_delay {*}$core_arrival -min 0 [get_ports {scan_out[71:8] scan_out[6:0]}]
set_input_delay {*}$fab_arrival -max 1000 [get_ports {scan_in[7]}]
set_input_delay {*}$fab_arrival -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fab_arrival -max 1000 [get_ports {scan_out[7]}]
set_output_delay {*}$fab_arrival -min 0 [get_ports {scan_out[7]}]
