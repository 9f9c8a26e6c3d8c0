# Global placement

source [file join [file dirname [info script]] common.tcl]
load_stage scan_swap
set_routing_layers -signal $signal_layers -clock $clock_layers

# Spread the cells
set options [list -density $place_density -random_seed $place_seed]
if {$place_timing} {
  lappend options -timing_driven
}
if {$place_routability} {
  lappend options -routability_driven
}
global_placement {*}$options

# Join the supplies of new buffers, then check
global_connect
check_supply_pins
check_macros
check_guides 1
check_endpoints

# Release the placement guides
# The resizer puts each new buffer into its driver's guide wherever it stands, and legalizing then
# drags it into the guide's box, up to 150 um away. The guides have done their work once the cells
# have settled, so their boxes are recorded and removed.
set regions [[ord::get_db_block] getRegions]
if {[llength $regions]} {
  set channel [open $report_dir/guides.tsv w]
  puts $channel "guide\tcells\tx0_um\ty0_um\tx1_um\ty1_um"
  foreach region $regions {
    set box [lindex [$region getBoundaries] 0]
    set members [llength [[lindex [$region getGroups] 0] getInsts]]
    puts $channel [format "%s\t%d\t%.3f\t%.3f\t%.3f\t%.3f" [$region getName] $members \
      [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
  close $channel
  step "released [llength $regions] placement guides, recorded in $report_dir/guides.tsv"
}

# Time the placement
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_stage place_global
save_stage place_global
