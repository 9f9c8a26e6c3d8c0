# Tile views for the top

proc step {text} {
  puts "\[tc_tile views [clock format [clock seconds] -format %H:%M:%S]\] $text"
}

set view_dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
file mkdir $view_dir
set_thread_count $::env(THREADS)

# Read the placed tile at one corner
# Each corner gets a session of its own, because with several corners loaded the fast view takes the
# slow clock-to-output.
step "corner $corner from $::env(TILE_DB)"
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(TILE_DB)

# Read the constraints without input drivers
# The timing model would count the clock port's driving cell into every arc.
set ::skip_driving_cells 1
read_sdc $::env(TILE_SDC)
source $::env(WIRE_RC_TCL)
estimate_parasitics -placement

# Write the timing view
write_timing_model -library_name tc_tile_$corner -cell_name tc_tile $view_dir/tc_tile_$corner.lib
step "wrote $view_dir/tc_tile_$corner.lib"

# Write the abstract once, with the slow corner
if {$corner eq "ss"} {
  write_abstract_lef $view_dir/tc_tile.lef
  step "wrote $view_dir/tc_tile.lef"
}
