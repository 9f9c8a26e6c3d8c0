# Fill and final views

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage route_detail 1

# Fill the rows
filler_placement $fill_cells
global_connect
check_legal
check_supply_pins
check_grid final

# Check the rules with the fill in place
set drc_file $report_dir/final_drc.rpt
drt::check_drc -output_file $drc_file
set violations [count_violations $drc_file]
report_stage final
report_figure final drc_violations $violations
if {$violations} {
  fail "$violations rule violations in the filled layout, listed in $drc_file"
}
step "check: no rule violations in the filled layout"

# Save database, layout and netlist before extraction
save_stage final
write_def $build_dir/final.def
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $build_dir/final.v
step "wrote $build_dir/final.def and final.v"

# Time the extracted wires
read_extracted final
report_timing_figures final
report_clock_skew -digits 1 > $report_dir/final_skew.txt
