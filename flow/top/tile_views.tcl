# Tile views for the top

proc step {text} {
  puts "\[tc_tile views [clock format [clock seconds] -format %H:%M:%S]\] $text"
}

set view_dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
file mkdir $view_dir
set_thread_count $::env(THREADS)

# Read the routed tile at one corner
# Each corner gets a session of its own, because with several corners loaded the fast view takes the
# slow clock-to-output.
step "corner $corner from $::env(TILE_DB)"
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(TILE_DB)

# Read the constraints without input drivers, behind the built tree
# The timing model would count the clock port's driving cell into every arc. The port budgets count
# from the tree's mean arrival, and the tree's insertion delay goes into the arcs.
set ::skip_driving_cells 1
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]

# Extract the wires
# The timer takes the extraction through a SPEF file.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $view_dir/tc_tile_$corner.spef
read_spef $view_dir/tc_tile_$corner.spef
report_clock_latency -digits 1

# Write the timing view
write_timing_model -library_name tc_tile_$corner -cell_name tc_tile $view_dir/tc_tile_$corner.lib
step "wrote $view_dir/tc_tile_$corner.lib"

# Write the abstract once, with the slow corner
# Shapes within 2 um of the edge are kept as drawn and the rest of each busy layer is closed. Merged
# shapes would cover the M4 and M5 beside the pins, where the top's vias onto the pins then read as
# shorts.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_factor 0 -edge_detail 2.0 $view_dir/tc_tile.lef
  step "wrote $view_dir/tc_tile.lef"
}
