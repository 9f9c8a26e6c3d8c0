# Siegenite-TC scan shift mode

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]

# Scan on
# Hold scan_en at 1, as the tester does while shifting, so that the chains run through the SI pins and every
# clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Common budgets
source [file join [file dirname [info script]] siegenite_tc_common.sdc]

# Scan chains
# Chain 7 holds the fab_clk flops.
set_input_delay {*}$core_arrival -max 4000 [get_ports {scan_in[71:8] scan_in[6:0]}]
set_input_delay {*}$core_arrival -min 0 [get_ports {scan_in[71:8] scan_in[6:0]}]
set_output_delay {*}$core_arrival -max 4000 [get_ports {scan_out[71:8] scan_out[6:0]}]
set_output_delay {*}$core_arrival -min 0 [get_ports {scan_out[71:8] scan_out[6:0]}]
set_input_delay {*}$fab_arrival -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$fab_arrival -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fab_arrival -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$fab_arrival -min 0 [get_ports {scan_out[7]}]
