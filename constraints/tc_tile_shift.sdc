# Tile scan shift mode

# Clock
create_clock -name core_clk -period 10000 [get_ports core_clk]

# Scan on
# Hold scan_en at 1, as the tester does while shifting, so that the chains run through the SI pins and every
# clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Common budgets
source [file join [file dirname [info script]] tc_tile_common.sdc]

# Scan chains
set_input_delay {*}$core_arrival -max 4000 [get_ports scan_in]
set_input_delay {*}$core_arrival -min 0 [get_ports scan_in]
set_output_delay {*}$core_arrival -max 4000 [get_ports scan_out]
set_output_delay {*}$core_arrival -min 0 [get_ports scan_out]
