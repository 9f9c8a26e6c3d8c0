# Detailed placement

source [file join [file dirname [info script]] common.tcl]
load_stage scan_stitch
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Repair slew, load and fan-out, scan enable included
estimate_parasitics -placement
repair_design
if {$repair_setup} {
  repair_timing -setup -setup_margin $setup_margin
}
global_connect

# Legalize
detailed_placement -max_displacement $max_displacement
utl::teeStringBegin
check_placement -verbose
set text [utl::teeStringEnd]
if {[regexp -nocase {violation|fail|error} $text]} {
  fail "placement is not legal"
}
check_supply_pins

# Report the scan enable tree
lassign [downstream [[$block findBTerm $scan_enable] getNet]] sinks ports repeaters
step "scan enable reaches [llength $sinks] pins through $repeaters buffers"

# Time the placement at the slow corner
estimate_parasitics -placement
report_stage place
report_worst_slack -max -digits 1 > $report_dir/place_timing.txt
report_tns -max -digits 1 >> $report_dir/place_timing.txt
report_worst_slack -min -digits 1 >> $report_dir/place_timing.txt
report_checks -path_delay max -group_path_count $report_paths -format end >> $report_dir/place_timing.txt
report_checks -path_delay max -group_path_count $report_paths -fields {fanout cap slew} > $report_dir/place_paths.txt
report_worst_slack -max -digits 1
report_tns -max -digits 1

# Save database, layout and netlist
save_stage place
write_def $build_dir/place.def
write_verilog -remove_cells [list $tap_cell] $build_dir/place.v
step "wrote $build_dir/place.def and place.v"
