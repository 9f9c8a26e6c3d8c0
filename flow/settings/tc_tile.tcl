# Tile layout settings

# Floorplan
set utilization      0.52
set frozen_core_side 62.910
set utilization_growth 0.08
set outline          square
set core_margin      2.16
set site             asap7sc7p5t
set tap_cell         TAPCELL_ASAP7_75t_L
set tap_distance     25
set signal_layers    M2-M6
set clock_layers     M4-M6

# Pins
# Groups run from the west corner to the clock pin, and from it to the east corner.
# Buses in one group with a word width are interleaved word by word.
set pin_side         bottom
set pin_layer        M5
set pin_corner_space 2.16
set pin_clock        core_clk
set pin_groups_west  {{{op_a op_b} 32} {{core_rst_n op_valid op_first op_slot} 0}}
set pin_groups_east  {{{drain_valid drain_slot} 0} {{res_data} 0} {{scan_en scan_in scan_out} 0}}

# Power grid
# The grid ends on M6 pins. Its V5 cuts stand 34 nm apart, above the deck's 33 nm, so the M5 to M6
# connection needs no cut pitch; the V6 cuts that the top adds to reach these pins need 45 nm.
set supply_power     VDD
set supply_ground    VSS
set supply_pin_layer M6
set rails            {M1 {-width 0.018} M2 {-width 0.018}}
set straps           {M5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300}
                      M6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}}
set grid_connects    {{M1 M2} {M2 M5} {M5 M6}}
set upper_layer_rc   {}

# Scan
set scan_chains      4
set scan_clock_chains {}
set scan_enable      scan_en
set scan_enable_pin  SE
set scan_data_pin    SI
set scan_output_pin  QN
set scan_inverts     1
set scan_in          scan_in
set scan_out         scan_out
set scan_band        5.4
set scan_sync_first  {}

# Global placement
set place_density    0.62
set place_timing     1
set place_routability 1
set place_seed       1

# Detailed placement
set repair_setup     1
set setup_margin     0
set max_displacement 20
set report_paths     20

# Clock tree
# Clock wires are estimated on M5, in the middle of the clock layers, because the kit's default clock
# wire has 2.7 times its resistance and would make the tree deeper than it needs to be.
set cts_wire_layer   M5
set cts_root_buffer  BUFx12f_ASAP7_75t_L
set cts_buffers      {BUFx12f_ASAP7_75t_L}
set clock_gate_cells ICG*
set clock_gate_output GCLK

# Clock tree balance
# The top balances its own registers against the tile's earliest and latest clock paths, so the tile's
# registers are kept within 10 ps of one another, the gated ones included.
set cts_max_skew     10
set clock_tree_script flow/tile/clock_gates.tcl
set clock_gate_size  ICGx3_ASAP7_75t_L

# Clock slew
# The limit holds at SS, so that the clock pins stay well inside sign-off's 60 ps at TT.
set clock_max_slew   60

# Timing repair behind the tree
set hold_margin      6

# Global routing
set route_adjustments {M2-M6 0.25}
set port_buffer_cell  BUFx2_ASAP7_75t_L
set port_buffer_pattern BUF*

# Detailed routing
set route_iterations 64

# Fill
# Decap cells carry M1 shapes that can break spacing to wires laid before them, so the rows are filled
# with plain fill cells after routing.
set fill_cells       {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
