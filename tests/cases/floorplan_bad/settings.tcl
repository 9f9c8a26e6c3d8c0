# Bad floorplan settings

source flow/settings/tc_tile.tcl

# Route one layer above the limit
set signal_layers M2-M7
