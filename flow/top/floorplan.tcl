# Top floorplan

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] geometry.tcl]

# Read the kit, the tile's views and the netlist
read_design
set block [ord::get_db_block]

# Add the area that the scan swap will bring
lassign [scan_growth] flops growth
set synthesized [logic_area]
step [format "%.1f um2 of cells, %d flops adding %.1f um2 as scan flops" $synthesized $flops $growth]

# Size the die around the tile array and the spine
set geometry [top_geometry]
dict with geometry {}
initialize_floorplan -site $site \
  -die_area [list 0 0 [um $die_width] [um $die_height]] \
  -core_area [list [um $core_inset] [um $core_inset] [um [expr {$die_width - $core_inset}]] \
    [um [expr {$die_height - $core_inset}]]]
step [format "die %.3f x %.3f um, tile %.3f um, spine %.3f um high" [um $die_width] [um $die_height] \
  [um $tile_width] [um $spine_height]]

# Lay tracks and routing layers
source $::env(TRACKS_TCL)
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place the tiles by name
# Tiles go on the placement grid, with x on a multiple of the M5 pitch so that their pins meet the
# top's tracks.
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} {
    continue
  }
  set name [$inst getName]
  if {![regexp $tile_pattern $name -> row column] || $row >= $tile_rows || $column >= $tile_columns} {
    fail "tile $name has no place in the array"
  }
  set orientation [expr {$row in $tile_mirrored ? "MX" : "R0"}]
  set x [lindex $column_x $column]
  set y [lindex $row_y $row]
  place_macro -macro_name $name -location [list [um $x] [um $y]] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] != $x || [$box yMin] != $y || [$inst getOrient] ne $orientation} {
    fail "tile $name went to ([um [$box xMin]], [um [$box yMin]]) [$inst getOrient], not ([um $x], [um $y]) $orientation"
  }
  incr placed
}
if {$placed != $tile_rows * $tile_columns} {
  fail "$placed tiles placed, not [expr {$tile_rows * $tile_columns}]"
}
step "placed $placed tiles, rows $tile_mirrored mirrored"
check_macros

# Cut rows around the tiles and place taps and end caps
# Row pieces narrower than short_row between tiles would get no tap, so they are dropped, and the
# channels between columns hold no cells.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $tile_halo -halo_width_y $tile_halo -row_min_width $short_row

# Guide the spine's cells into their boxes
# Spans count from the spine's west end and its lowest row, leaving the tiles' halos out. The x spans
# are expressions of the settings, evaluated here.
set width [um $spine_width]
set centre [expr {$width / 2}]
for {set column 0} {$column < $tile_columns} {incr column} {
  set column_west [um [expr {[lindex $column_x $column] - $spine_x}]]
  set column_centre($column) [expr {$column_west + [um $tile_width] / 2}]
}
set rows_y [expr {$spine_y + $halo}]
set rows_height [expr {$spine_height - 2 * $halo}]
set guide_boxes {}
foreach guide $place_guides {
  lassign $guide name patterns bits x_span y_span
  lassign [lmap value $x_span {expr $value}] x0 x1
  lassign $y_span share0 share1
  set left [expr {$spine_x + [to_dbu $x0]}]
  set right [expr {$spine_x + [to_dbu $x1]}]
  set bottom [expr {$rows_y + round($share0 * $rows_height)}]
  set top [expr {$rows_y + round($share1 * $rows_height)}]
  if {$left >= $right || $left < $spine_x || $right > $spine_x + $spine_width} {
    fail "guide $name spans x [um $left] to [um $right], outside the spine"
  }
  foreach {other other_left other_bottom other_right other_top} $guide_boxes {
    if {$left < $other_right && $other_left < $right && $bottom < $other_top && $other_bottom < $top} {
      fail "guides $name and $other overlap"
    }
  }
  lappend guide_boxes $name $left $bottom $right $top
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left $bottom $right $top
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $plain]} {
        set matched 1
        break
      }
    }
    if {!$matched} {
      continue
    }
    if {[llength $bits]} {
      if {![regexp {\[(\d+)\][^\[]*$} $plain -> index]} {
        continue
      }
      lassign $bits low high
      if {$index < $low || $index > $high} {
        continue
      }
    }
    $group addInst $inst
    incr members
  }
  if {!$members} {
    fail "guide $name matches no instance"
  }
  step [format "guide %-9s %5d cells in x %.1f to %.1f, y %.1f to %.1f" $name $members \
    [um $left] [um $right] [um $bottom] [um $top]]
}

# Record the sizing
set channel [open $report_dir/floorplan.txt w]
puts $channel [format "synthesized_area_um2 %.3f" $synthesized]
puts $channel [format "flops %d" $flops]
puts $channel [format "scan_growth_um2 %.3f" $growth]
foreach key {die_width die_height tile_width tile_height spine_height spine_wire_need spine_pin_need \
    column_pitch column_gap inner_gap margin_west margin_east margin_south margin_north} {
  puts $channel [format "%s_um %.3f" $key [um [set $key]]]
}
puts $channel [format "spine_area_um2 %.1f" [expr {[um $spine_width] * [um $spine_height]}]]
puts $channel [format "utilization_after_swap %.4f" [expr {($synthesized + $growth) / [row_area]}]]
close $channel
step [format "cells after the swap fill %.1f%% of the rows" [expr {100 * ($synthesized + $growth) / [row_area]}]]

save_stage floorplan
