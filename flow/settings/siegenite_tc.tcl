# Top layout settings

# Floorplan
set site             asap7sc7p5t
set tap_cell         TAPCELL_ASAP7_75t_L
set tap_distance     25
set signal_layers    M2-M7
set clock_layers     M4-M7
set core_margin      2.16

# Tile array
# Rows count from the north and columns from the west. Rows 2 and 3 are mirrored, so that every
# tile's pin edge faces the spine.
set tile_master      tc_tile
set tile_pattern     {^u_tile_(\d)_(\d)$}
set tile_rows        4
set tile_columns     4
set tile_mirrored    {2 3}
set tile_halo        2.16
set die_margin       5.4
set column_channel   5.4
set inner_channel    10.0
set short_row        14.0

# Spine height
# The spine carries about 1,050 horizontal wires (the L2 bus 544, A rows 1 and 2 256, the tiles'
# scan chains 128 and about 120 control and crossing nets) on M4 and M6, and the west edge's A and
# L2 pins beside it.
set spine_wires      1050
set spine_layers     {M4 M6}
set spine_wire_use   0.6
set spine_pin_groups {a_data a_valid a_ready l2_in core_clk core_rst_n}
set spine_pin_pitch  0.048
set spine_pin_clear  2.16

# Placement guides: name, instance patterns, bits of the last index or {}, x span, y span
# An x span is {from to} in um from the spine's west end, with the words width (the spine's), centre
# and column_centre(c). A y span is a share of the rows' height from the spine's lowest row. The
# placer keeps every other cell out of these boxes, so each is sized to about half full.
# The A buffer has no box. With one, its muxes and hold buffers, which match no pattern, were kept
# out of it, and the wires across its east edge overflowed global routing there.
set place_guides {
  {l2_west   {u_l2_pass.stage_west_q*}  {}      {0.25*$width-4 0.25*$width+4}        {0 1}}
  {l2_east   {u_l2_pass.stage_east_q*}  {}      {0.75*$width-4 0.75*$width+4}        {0 1}}
  {sequencer {u_sequencer.*}            {}      {$centre-5 $centre+5}                {0.4 0.6}}
  {registers {u_ahb_regs.*}             {}      {$width-8 $width}                    {0.2 0.8}}
  {b_0       {u_operand_bcast.b_head_q* u_operand_bcast.b_tail_q*} {0 127}   {$column_centre(0)-8 $column_centre(0)+8}   {0.7 1}}
  {b_1       {u_operand_bcast.b_head_q* u_operand_bcast.b_tail_q*} {128 255} {$column_centre(1)-8 $column_centre(1)+8}   {0.7 1}}
  {b_2       {u_operand_bcast.b_head_q* u_operand_bcast.b_tail_q*} {256 383} {$column_centre(2)-8 $column_centre(2)+8}   {0.7 1}}
  {b_3       {u_operand_bcast.b_head_q* u_operand_bcast.b_tail_q*} {384 511} {$column_centre(3)-8 $column_centre(3)+8}   {0.7 1}}
  {result_0  {u_result_drain.head_q* u_result_drain.queue_q*}      {0 127}   {$column_centre(0)-12 $column_centre(0)+12} {0 0.4}}
  {result_1  {u_result_drain.head_q* u_result_drain.queue_q*}      {128 255} {$column_centre(1)-12 $column_centre(1)+12} {0 0.4}}
  {result_2  {u_result_drain.head_q* u_result_drain.queue_q*}      {256 383} {$column_centre(2)-12 $column_centre(2)+12} {0 0.4}}
  {result_3  {u_result_drain.head_q* u_result_drain.queue_q*}      {384 511} {$column_centre(3)-12 $column_centre(3)+12} {0 0.4}}
}

# Pins
# West and east edges take horizontal layers, north and south vertical ones, alternating pin by pin.
# Each entry gives an edge, the span that its pins are spread over (spine, columnC, or middle for the
# channel between columns 1 and 2) and its ports in order, from north to south or from west to east.
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical   {M5 M7}
set pin_groups {
  west  spine   {a_data[0:255] a_valid a_ready l2_in[0:271] core_clk core_rst_n l2_in[272:543] a_data[256:511]}
  east  spine   {scan_en scan_in scan_out l2_out[0:271] fab_clk fab_rst_n ahb_hsel ahb_haddr ahb_htrans ahb_hwrite
                 ahb_hsize ahb_hwdata ahb_hready ahb_hreadyout ahb_hresp ahb_hrdata l2_out[272:543]}
  north column0 {b_data[0:127]}
  north column1 {b_data[128:255]}
  north middle  {b_valid b_ready}
  north column2 {b_data[256:383]}
  north column3 {b_data[384:511]}
  south column0 {res_data[0:127]}
  south column1 {res_data[128:255]}
  south middle  {res_valid res_ready}
  south column2 {res_data[256:383]}
  south column3 {res_data[384:511]}
}

# Power grid
# M1 and M2 rails reach the M8 and M9 mesh through M7 straps, which also take the tiles' M6 pins.
# The rails join the M7 straps through stacked via arrays. At the default cut pitch their V6 cuts
# stood 34 nm apart, against the rule deck's 45 nm (V6.S.1-2-3): every V6 array gets a 78 nm pitch.
set supply_power     VDD
set supply_ground    VSS
set supply_pin_layer M9
set rails            {M1 {-width 0.018} M2 {-width 0.018}}
set straps           {M7 {-width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7}
                      M8 {-width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7}
                      M9 {-width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7}}
set grid_connects    {{M1 M2} {M2 M7 -cut_pitch 0.078} {M7 M8} {M8 M9 -cut_pitch 0.114}}
set tile_connects    {{M6 M7 -cut_pitch 0.078}}
# The kit gives M8 and M9 no resistance, which stops the grid check, so they take the extraction
# rules' values.
set upper_layer_rc   {M8 8.4e-3 M9 8.9e-3}

# Scan
# Chains 0 to 6 take the core_clk flops by location, and chain 7 every fab_clk flop. Chains 8 to 71
# pass through the tiles and are wired in the RTL.
set scan_chains      8
set scan_clock_chains {fab_clk 7}
set scan_enable      scan_en
set scan_enable_pin  SE
set scan_data_pin    SI
set scan_output_pin  QN
set scan_inverts     1
set scan_in          scan_in
set scan_out         scan_out
set scan_band        5.4
set scan_sync_first  {*meta_q*}

# Each chain keeps the flops of one clock gate together, and each gate copy takes a run of one chain,
# so that a shift hop seldom crosses two gated trees. Hops between trees were 574 of the hold
# endpoints before repair in the result drain (run siegenite_tc_clock_1).
set scan_group_by_gate 1
set tile_scan_chains 4

# Global placement
set place_density    0.5
set place_timing     1
set place_routability 1
set place_seed       1

# Detailed placement
set repair_setup     1
set setup_margin     0
set max_displacement 20
set report_paths     20

# Checks
set check_max_utilization 0.6
set check_max_channel 10.0

# Clock tree
# Clock wires are estimated on M5, as in the tile, and the tree is built of BUFx12f alone. The skew
# limit leaves the tree builder the reserve that it asks for routing. With 30 ps the
# reserve alone took up the limit, and the tree reached the last registers 346 ps after the port.
set cts_wire_layer   M5
set cts_root_buffer  BUFx12f_ASAP7_75t_L
set cts_buffers      {BUFx12f_ASAP7_75t_L}
set cts_max_skew     59
set clock_gate_cells ICG*
set clock_gate_output GCLK

# Clock gate copies
# Every clock gate is copied for each tile column and band that its registers lie in, and again for
# each 64 of them, and the gated trees are built before the rest. A trunk of BUFx12f from core_clk to
# the spine's centre was tried and reached the tiles 60 to 100 ps later than the tree builder's own
# tree from the port, so none is laid.
set clock_tree_script flow/top/clock_gates.tcl
set clock_gate_fanout 64
set clock_gate_by_chain 1

# Clock slew
set clock_max_slew   60

# Timing repair behind the tree
# Inputs are timed from the mean clock arrival without common path credit, so the 5% derates on the
# whole clock path of the A, B and L2 input registers leave their port paths up to 33 ps short of
# hold. Those paths take about 3,400 of the top's 5,750 hold buffers (run siegenite_tc_clock_1), so
# hold repair may add twice its usual share of buffers.
set hold_margin      6
set hold_max_buffer_percent 40

# Global routing
# The top's wires cross the tiles on M7 alone. Each tile is closed on M2 to M6 but for a strip of
# 1.5 um along its pin edge, open on M5 alone. A top via from M4 onto a pin stood 24 nm from the
# tile's own V4 under it (V4.S.1-2-3), so the pins are reached on M5. Beside the west edge's pins,
# 24 gcell edges went one track past the tile's adjustment of 0.25, so the top keeps 0.2.
set route_adjustments {M2-M7 0.2}
set port_buffer_cell  BUFx2_ASAP7_75t_L
set port_buffer_pattern BUF*
set tile_blocked_layers {M2 M3 M4 M5 M6}
set tile_pin_strip   1.5
set tile_pin_layers  {M5}

# Detailed routing
set route_iterations 64

# Fill
set fill_cells       {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
