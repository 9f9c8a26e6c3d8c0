# Power grid

source [file join [file dirname [info script]] common.tcl]
load_stage pins

# Join the supply pins, the tiles' included
add_global_connection -net $supply_power -pin_pattern "^${supply_power}\$" -power
add_global_connection -net $supply_ground -pin_pattern "^${supply_ground}\$" -ground
global_connect
set_voltage_domain -name CORE -power $supply_power -ground $supply_ground

# Lay rails and straps
# The straps on the supply pin layer become the block's supply pins, where it is fed.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
foreach {layer options} $rails {
  add_pdn_stripe -grid core -layer $layer {*}$options -followpins
}
foreach {layer options} $straps {
  add_pdn_stripe -grid core -layer $layer {*}$options
}
foreach connect $grid_connects {
  add_pdn_connect -grid core -layers [lrange $connect 0 1] {*}[lrange $connect 2 end]
}

# Join the tiles' supply pins to the straps above them
if {[info exists tile_master]} {
  define_pdn_grid -name tiles -macro -cells $tile_master
  foreach connect $tile_connects {
    add_pdn_connect -grid tiles -layers [lrange $connect 0 1] {*}[lrange $connect 2 end]
  }
}
pdngen

check_supply_pins
check_macros

# Check that every supply pin reaches the straps
check_grid pdn

save_stage pdn
