# Global routing

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage cts 1
set block [ord::get_db_block]

# Set the layers and their adjustments
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# Report the gcells' use of the routing layers
# Usage counts the tracks that wires and supply straps take, against all tracks, before adjustment.
# The worst gcell is the one with the largest share of its tracks in use over all signal layers, and
# every gcell goes to a table for the congestion map. Overflow is the sum of tracks over capacity.
# The figures go to STAGE_congestion.txt.
proc report_gcells {stage} {
  set grid [$::block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set die [$::block getDieArea]
  lappend xs [$die xMax]
  lappend ys [$die yMax]
  lassign [split $::signal_layers -] low high
  set tech [ord::get_db_tech]
  set layers {}
  for {set level [[$tech findLayer $low] getRoutingLevel]} {$level <= [[$tech findLayer $high] getRoutingLevel]} {incr level} {
    lappend layers [$tech findRoutingLayer $level]
  }
  set overflow 0
  set worst {-1}
  set channel [open $::report_dir/${stage}_gcells.tsv w]
  puts $channel "x_um\ty_um\tusage\tcapacity\tshare\t[join [lmap layer $layers {$layer getName}] \t]"
  for {set x 0} {$x < [llength $xs] - 1} {incr x} {
    for {set y 0} {$y < [llength $ys] - 1} {incr y} {
      set total_usage 0
      set total_capacity 0
      set by_layer {}
      foreach layer $layers {
        set capacity [$grid getCapacity $layer $x $y]
        set usage [$grid getUsage $layer $x $y]
        set overflow [expr {$overflow + max(0, $usage - $capacity)}]
        set total_usage [expr {$total_usage + $usage}]
        set total_capacity [expr {$total_capacity + $capacity}]
        lappend by_layer [format "%g/%g" $usage $capacity]
      }
      if {!$total_capacity} {
        continue
      }
      set share [expr {double($total_usage) / $total_capacity}]
      set centre_x [expr {([lindex $xs $x] + [lindex $xs $x+1]) / 2.0 / [dbu]}]
      set centre_y [expr {([lindex $ys $y] + [lindex $ys $y+1]) / 2.0 / [dbu]}]
      puts $channel [format "%.2f\t%.2f\t%g\t%g\t%.3f\t%s" $centre_x $centre_y $total_usage $total_capacity \
        $share [join $by_layer \t]]
      if {$share > [lindex $worst 0]} {
        set worst [list $share $centre_x $centre_y $total_usage $total_capacity $by_layer]
      }
    }
  }
  close $channel
  lassign $worst share centre_x centre_y usage capacity by_layer
  set layer_names [lmap layer $layers {$layer getName}]
  set detail [join [lmap name $layer_names value $by_layer {list $name $value}] ", "]
  set channel [open $::report_dir/${stage}_congestion.txt w]
  puts $channel "overflow $overflow"
  puts $channel [format "worst_gcell_um %.2f %.2f" $centre_x $centre_y]
  puts $channel [format "worst_gcell_tracks %g %g %.3f" $usage $capacity $share]
  puts $channel "worst_gcell_layers $detail"
  close $channel
  step [format "overflow %g tracks, worst gcell at (%.1f, %.1f) um: %g of %g tracks (%.0f%%), %s" \
    $overflow $centre_x $centre_y $usage $capacity [expr {100 * $share}] $detail]
}

# Route
global_route -congestion_report_file $report_dir/congestion.rpt
report_gcells route_global_first
estimate_parasitics -global_routing
report_timing_figures route_global_first

# Repair on the routes' parasitics, then route the changed nets again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_connect
detailed_placement -max_displacement $max_displacement
check_legal
check_supply_pins
global_route -end_incremental

# Report and save
estimate_parasitics -global_routing
report_stage route_global
report_gcells route_global
report_timing_figures route_global
save_stage route_global
