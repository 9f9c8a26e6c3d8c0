# Floorplan

source [file join [file dirname [info script]] common.tcl]

# Read the kit and the netlist
read_design
set db [ord::get_db]

# Add the area that the scan swap will bring
lassign [scan_growth] flops growth
set synthesized [logic_area]
set needed [expr {($synthesized + $growth) / $utilization}]
step [format "%.1f um2 of cells, %d flops adding %.1f um2 as scan flops" $synthesized $flops $growth]

# Size a square core in whole rows and sites
if {$outline ne "square"} {
  fail "outline $outline is not supported"
}
foreach lib [$db getLibs] {
  if {[set site_object [$lib findSite $site]] ne "NULL"} {
    break
  }
}
set site_width [$site_object getWidth]
set row_height [$site_object getHeight]
set step_x $site_width
while {$step_x % $row_height} {
  incr step_x $site_width
}
set core_side [expr {int(ceil(sqrt($needed) * [dbu] / $step_x)) * $step_x}]

# Keep the core frozen with the outline
# A smaller netlist then leaves the rows less full rather than shrink the outline.
if {[info exists frozen_core_side]} {
  set frozen [expr {round($frozen_core_side * [dbu])}]
  if {$frozen % $step_x} {
    fail "frozen core side $frozen_core_side um is off the grid of whole rows and sites"
  }
  if {$frozen < $core_side} {
    fail [format "the cells need a core of %.3f um, more than the frozen %.3f um" [expr {$core_side / double([dbu])}] $frozen_core_side]
  }
  set core_side $frozen
}
set margin [expr {int(ceil($core_margin * [dbu] / $step_x)) * $step_x}]
set die_side [expr {$core_side + 2 * $margin}]
set um [expr {1.0 / [dbu]}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$die_side * $um}] [expr {$die_side * $um}]] \
  -core_area [list [expr {$margin * $um}] [expr {$margin * $um}] \
    [expr {($margin + $core_side) * $um}] [expr {($margin + $core_side) * $um}]]
step [format "die %.3f um square, core %.3f um square" [expr {$die_side * $um}] [expr {$core_side * $um}]]

# Lay tracks and routing layers
source $::env(TRACKS_TCL)
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell
check_macros

# Record the sizing
set channel [open $report_dir/floorplan.txt w]
puts $channel [format "synthesized_area_um2 %.3f" $synthesized]
puts $channel [format "flops %d" $flops]
puts $channel [format "scan_growth_um2 %.3f" $growth]
puts $channel [format "utilization_target %.3f" $utilization]
puts $channel [format "utilization_after_swap %.4f" [expr {($synthesized + $growth) / [core_area]}]]
puts $channel [format "core_side_um %.3f" [expr {$core_side * $um}]]
puts $channel [format "die_side_um %.3f" [expr {$die_side * $um}]]
close $channel
step [format "utilization after the swap %.1f%%" [expr {100 * ($synthesized + $growth) / [core_area]}]]

save_stage floorplan
