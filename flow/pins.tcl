# Pin placement

source [file join [file dirname [info script]] common.tcl]
load_stage floorplan
set block [ord::get_db_block]

# Order the ports of one group, interleaving buses by words
proc group_ports {buses word} {
  set bits [dict create]
  foreach bus $buses {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {$name eq $bus} {
        lappend found [list 0 $name]
      } elseif {[regexp {^(.+)\[(\d+)\]$} $name -> base index] && $base eq $bus} {
        lappend found [list $index $name]
      }
    }
    if {![llength $found]} {
      fail "pin group names $bus, which is no port"
    }
    dict set bits $bus [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
  }
  set ordered {}
  if {$word > 0} {
    set words [expr {([llength [dict get $bits [lindex $buses 0]]] + $word - 1) / $word}]
    for {set index 0} {$index < $words} {incr index} {
      foreach bus $buses {
        lappend ordered {*}[lrange [dict get $bits $bus] [expr {$index * $word}] [expr {($index + 1) * $word - 1}]]
      }
    }
  } else {
    foreach bus $buses {
      lappend ordered {*}[dict get $bits $bus]
    }
  }
  return $ordered
}

# Order the ports of one side
proc side_ports {groups} {
  set ports {}
  foreach group $groups {
    lappend ports {*}[group_ports {*}$group]
  }
  return $ports
}

# Collect the ports by query
set west [side_ports $pin_groups_west]
set east [side_ports $pin_groups_east]
set placed [concat $west [list $pin_clock] $east]
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed} {
    fail "port [$bterm getName] is in no pin group"
  }
}
if {[llength $placed] != [llength [lsort -unique $placed]]} {
  fail "a port is in two pin groups"
}
step "[llength $west] pins west of the clock, [llength $east] east of it"

# Spread each side evenly, with the clock at the middle of the edge
if {$pin_side ni {bottom top}} {
  fail "pin side $pin_side is not supported"
}
set die [$block getDieArea]
set um [expr {1.0 / [dbu]}]
set low [expr {[$die xMin] * $um + $pin_corner_space}]
set high [expr {[$die xMax] * $um - $pin_corner_space}]
set middle [expr {([$die xMin] + [$die xMax]) * $um / 2}]
set edge [expr {$pin_side eq "bottom" ? [$die yMin] * $um : [$die yMax] * $um}]
set west_pitch [expr {($middle - $low) / ([llength $west] + 1)}]
set east_pitch [expr {($high - $middle) / ([llength $east] + 1)}]
step [format "pin pitch %.3f um west, %.3f um east, on %s" $west_pitch $east_pitch $pin_layer]

place_pin -pin_name $pin_clock -layer $pin_layer -location [list $middle $edge] -force_to_die_boundary
set index 0
foreach port $west {
  incr index
  place_pin -pin_name $port -layer $pin_layer -location [list [expr {$low + $index * $west_pitch}] $edge] \
    -force_to_die_boundary
}
set index 0
foreach port $east {
  incr index
  place_pin -pin_name $port -layer $pin_layer -location [list [expr {$middle + $index * $east_pitch}] $edge] \
    -force_to_die_boundary
}

save_stage pins
