# Endpoint check of the floorplan

source [file join [file dirname [info script]] .. flow common.tcl]
load_stage floorplan
check_endpoints
