# Top pin placement

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] geometry.tcl]
load_stage floorplan
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set geometry [top_geometry]
dict with geometry {}

# Find the span of an edge that a group is spread over, in database units
proc group_span {edge span} {
  upvar geometry g
  set clear [to_dbu $::spine_pin_clear]
  if {$edge in {west east}} {
    if {$span ne "spine"} {
      fail "span $span is not on the $edge edge"
    }
    set low [expr {[dict get $g spine_y] + $clear}]
    return [list $low [expr {[dict get $g spine_y] + [dict get $g spine_height] - $clear}]]
  }
  set columns [dict get $g column_x]
  set width [dict get $g tile_width]
  if {[regexp {^column(\d)$} $span -> column]} {
    set low [expr {[lindex $columns $column] + $clear}]
    return [list $low [expr {[lindex $columns $column] + $width - $clear}]]
  }
  if {$span eq "middle"} {
    set low [expr {[lindex $columns 1] + $width}]
    return [list $low [lindex $columns 2]]
  }
  fail "span $span is not known"
}

# Put a pin on the nearest track of its layer
proc track_near {layer position horizontal} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  lassign [expr {$horizontal ? [$grid getGridPatternY 0] : [$grid getGridPatternX 0]}] first count step
  set index [expr {max(0, min($count - 1, round(double($position - $first) / $step)))}]
  return [expr {$first + $index * $step}]
}

# Place the groups
set die [$block getDieArea]
set placed {}
foreach {edge span groups} $pin_groups {
  set ports [port_bits $groups]
  lassign [group_span $edge $span] low high
  set horizontal [expr {$edge in {west east}}]
  set layers [expr {$horizontal ? $pin_layers_horizontal : $pin_layers_vertical}]
  set count [llength $ports]
  set pitch [expr {double($high - $low) / $count}]
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    # West and east spans run from north to south, so that row 0's bits lie nearest row 0.
    set along [expr {$horizontal ? $high - ($index + 0.5) * $pitch : $low + ($index + 0.5) * $pitch}]
    set along [track_near $layer [expr {round($along)}] $horizontal]
    switch $edge {
      west  {set location [list [$die xMin] $along]}
      east  {set location [list [$die xMax] $along]}
      north {set location [list $along [$die yMax]]}
      south {set location [list $along [$die yMin]]}
    }
    place_pin -pin_name $port -layer $layer -location [lmap value $location {um $value}] -force_to_die_boundary
    lappend placed $port
    incr index
  }
  step [format "%-5s %-8s %4d pins at %.3f um on %s" $edge $span $count [um $pitch] [join $layers /]]
}

# Check that every port has exactly one place
set seen [dict create]
foreach port $placed {
  if {[dict exists $seen $port]} {
    fail "port $port is in two pin groups"
  }
  dict set seen $port 1
}
foreach bterm [$block getBTerms] {
  if {![dict exists $seen [$bterm getName]]} {
    fail "port [$bterm getName] is in no pin group"
  }
}
step "placed [llength $placed] pins"

save_stage pins
