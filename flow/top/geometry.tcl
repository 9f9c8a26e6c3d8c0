# Top floorplan geometry

proc to_dbu {value} {
  return [expr {round($value * [dbu])}]
}

proc snap_up {value grid} {
  return [expr {(($value + $grid - 1) / $grid) * $grid}]
}

proc snap_down {value grid} {
  return [expr {($value / $grid) * $grid}]
}

proc gcd {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

# Count the bits of a list of ports and bus ranges such as b_data[0:127]
proc port_bits {groups} {
  set bits {}
  foreach group $groups {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $group -> base low high]} {
      for {set index $low} {$index <= $high} {incr index} {
        lappend bits "$base\[$index\]"
      }
      continue
    }
    set bterm [[ord::get_db_block] findBTerm $group]
    if {$bterm ne "NULL"} {
      lappend bits $group
      continue
    }
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[regexp {^(.+)\[(\d+)\]$} [$bterm getName] -> base index] && $base eq $group} {
        lappend found [list $index [$bterm getName]]
      }
    }
    if {![llength $found]} {
      fail "$group is no port"
    }
    lappend bits {*}[lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
  }
  return $bits
}

# Work out the die, the tile array and the spine, in database units
proc top_geometry {} {
  set db [ord::get_db]
  set tech [ord::get_db_tech]
  set master [$db findMaster $::tile_master]
  if {$master eq "NULL"} {
    fail "no view of $::tile_master is loaded"
  }
  foreach lib [$db getLibs] {
    if {[set site [$lib findSite $::site]] ne "NULL"} {
      break
    }
  }
  set row [$site getHeight]
  set pin_pitch [[$tech findLayer M5] getPitch]
  set grid_x [expr {[$site getWidth] * $pin_pitch / [gcd [$site getWidth] $pin_pitch]}]
  set g [dict create tile_width [$master getWidth] tile_height [$master getHeight] row_height $row grid_x $grid_x]
  set width [$master getWidth]
  set height [$master getHeight]
  set halo [snap_up [to_dbu $::tile_halo] $row]
  set inset [snap_up [to_dbu $::core_margin] $grid_x]
  dict set g core_inset $inset
  dict set g halo $halo

  # Space the columns
  set margin_x [snap_down [to_dbu $::die_margin] $grid_x]
  set pitch_x [snap_down [expr {$width + [to_dbu $::column_channel]}] $grid_x]
  set columns {}
  for {set column 0} {$column < $::tile_columns} {incr column} {
    lappend columns [expr {$margin_x + $column * $pitch_x}]
  }
  set die_width [snap_up [expr {[lindex $columns end] + $width + $margin_x}] $grid_x]
  dict set g column_x $columns
  dict set g column_pitch $pitch_x
  dict set g column_gap [expr {$pitch_x - $width}]
  dict set g margin_west $margin_x
  dict set g margin_east [expr {$die_width - [lindex $columns end] - $width}]
  dict set g die_width $die_width

  # Size the spine from its wires and from the pins beside it
  set tracks_per_um 0.0
  foreach layer $::spine_layers {
    set tracks_per_um [expr {$tracks_per_um + [dbu] / double([[$tech findLayer $layer] getPitch])}]
  }
  set wire_need [to_dbu [expr {$::spine_wires / ($tracks_per_um * $::spine_wire_use)}]]
  set pins [llength [port_bits $::spine_pin_groups]]
  set pin_need [to_dbu [expr {$pins * $::spine_pin_pitch + 2 * $::spine_pin_clear}]]
  set spine [snap_up [expr {max($wire_need, $pin_need)}] $row]
  dict set g spine_pins $pins
  dict set g spine_tracks_per_um $tracks_per_um
  dict set g spine_wire_need $wire_need
  dict set g spine_pin_need $pin_need
  dict set g spine_height $spine

  # Stack the rows, counted from the north
  set margin_y [snap_down [to_dbu $::die_margin] $row]
  set gap_y [snap_down [to_dbu $::inner_channel] $row]
  set row3 $margin_y
  set row2 [expr {$row3 + $height + $gap_y}]
  set spine_y [expr {$row2 + $height}]
  set row1 [expr {$spine_y + $spine}]
  set row0 [expr {$row1 + $height + $gap_y}]
  set die_height [expr {$row0 + $height + $margin_y}]
  dict set g row_y [list $row0 $row1 $row2 $row3]
  dict set g inner_gap $gap_y
  dict set g margin_south $margin_y
  dict set g margin_north $margin_y
  dict set g die_height $die_height
  dict set g spine_x $inset
  dict set g spine_width [expr {$die_width - 2 * $inset}]
  dict set g spine_y $spine_y
  return $g
}
