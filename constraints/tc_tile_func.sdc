# Tile functional mode

# Clock
create_clock -name core_clk -period 1111 [get_ports core_clk]

# Scan off
# Hold scan_en at 0, its value outside test, so that the flops' data inputs and the clock gates' enables are timed.
set_case_analysis 0 [get_ports scan_en]

# Common budgets
source [file join [file dirname [info script]] tc_tile_common.sdc]

# Scan chains
# The ports still get delays here, at 40% of the period, because the library keeps setup and hold arcs on the
# deselected SI pins and scan_out follows the last flop of its chain.
set_input_delay {*}$core_arrival -max 444.4 [get_ports scan_in]
set_input_delay {*}$core_arrival -min 0 [get_ports scan_in]
set_output_delay {*}$core_arrival -max 444.4 [get_ports scan_out]
set_output_delay {*}$core_arrival -min 0 [get_ports scan_out]
