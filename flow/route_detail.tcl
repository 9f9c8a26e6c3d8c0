# Detailed routing

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage route_global 1
lassign [split $signal_layers -] bottom_layer top_layer

# Route
set drc_file $report_dir/route_detail_drc.rpt
detailed_route -output_drc $drc_file -droute_end_iter $route_iterations \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# Check the rules
# A layout with violations is kept under another name for a look, and the stage fails.
set violations [count_violations $drc_file]
report_stage route_detail
report_figure route_detail drc_violations $violations
if {$violations} {
  write_db $build_dir/route_detail_failed.odb
  fail "$violations rule violations after detailed routing, listed in $drc_file"
}
step "check: no rule violations after detailed routing"

# Save before extraction, which drops the router's patches
save_stage route_detail

# Time the extracted wires
read_extracted route_detail
report_timing_figures route_detail
