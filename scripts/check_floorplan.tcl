# Floorplan and scan check

source $::env(SETTINGS)
source [file join [file dirname [info script]] .. flow nets.tcl]
set failures 0

proc verdict {passed text} {
  if {$passed} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
}

proc fault {text} {
  verdict 0 $text
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc level {layer} {
  set object [[ord::get_db_tech] findLayer $layer]
  if {$object eq "NULL"} {
    return 99
  }
  return [$object getRoutingLevel]
}

# Read the routing limits
set channel [open $::env(LIMITS)]
set limits [read $channel]
close $channel
if {![regexp {\[routing\][^\[]*top_layer\s*=\s*"(\w+)"} $limits -> top_signal_layer] \
    || ![regexp {\[routing\][^\[]*top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer]} {
  puts "FAIL $::env(LIMITS) gives no top_layer and top_supply_layer under \[routing\]"
  exit 1
}

# Read the layout
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
puts "check: $::env(DEF_FILE) against $::env(SETTINGS), signals up to $top_signal_layer, supplies up to $top_supply_layer"

# Check the outline
if {[info exists outline]} {
  verdict [expr {$outline ne "square" || [$die dx] == [$die dy]}] \
    [format "outline %s: die %.3f by %.3f um" $outline [um [$die dx]] [um [$die dy]]]
}

# Check the utilization of the rows
set logic 0.0
set taps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    set logic [expr {$logic + double([$master getWidth]) * [$master getHeight]}]
  }
  if {[$master getName] eq $tap_cell} {
    lappend taps $inst
  }
}
set rows 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set rows [expr {$rows + double([$box dx]) * [$box dy]}]
}
set used [expr {$rows > 0 ? $logic / $rows : 1.0}]
if {[info exists frozen_core_side]} {
  set frozen_core [$block getCoreArea]
  set frozen_dbu [expr {round($frozen_core_side / [um 1])}]
  verdict [expr {[$frozen_core dx] == $frozen_dbu && [$frozen_core dy] == $frozen_dbu}] \
    [format "core %.3f by %.3f um, frozen at %.3f um square" [um [$frozen_core dx]] [um [$frozen_core dy]] \
      $frozen_core_side]
  verdict [expr {$used <= $utilization + $utilization_growth}] \
    [format "utilization %.1f%% in the frozen core, at most %.0f%%" \
      [expr {100 * $used}] [expr {100 * ($utilization + $utilization_growth)}]]
} elseif {[info exists utilization]} {
  verdict [expr {$used >= $utilization - 0.01 && $used <= $utilization + $utilization_growth}] \
    [format "utilization %.1f%%, sized at %.0f%% with up to %.0f points of growth" \
      [expr {100 * $used}] [expr {100 * $utilization}] [expr {100 * $utilization_growth}]]
}
if {[info exists check_max_utilization]} {
  verdict [expr {$rows > 0 && $used <= $check_max_utilization}] \
    [format "cells fill %.1f%% of the rows, at most %.0f%%" [expr {100 * $used}] [expr {100 * $check_max_utilization}]]
}

# Check the tile array's names, orientation and grid
set tiles [dict create]
if {[info exists tile_master]} {
  set site [[lindex [$block getRows] 0] getSite]
  set core [$block getCoreArea]
  set before $failures
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} {
      continue
    }
    set name [$inst getName]
    if {![regexp $tile_pattern $name -> row column]} {
      fault "tile $name has no row and column in its name"
      continue
    }
    set box [$inst getBBox]
    dict set tiles "$row $column" [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient]]
    set wanted [expr {$row in $tile_mirrored ? "MX" : "R0"}]
    if {[$inst getOrient] ne $wanted} {
      fault "tile $name is placed [$inst getOrient], not $wanted"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fault "tile $name is not fixed"
    }
    if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
      fault "tile $name at ([um [$box xMin]], [um [$box yMin]]) is off the placement grid"
    }
  }
  if {[dict size $tiles] != $tile_rows * $tile_columns} {
    fault "[dict size $tiles] tiles, not [expr {$tile_rows * $tile_columns}]"
    set tiles [dict create]
  } elseif {$failures == $before} {
    verdict 1 "[dict size $tiles] tiles on the placement grid, rows $tile_mirrored mirrored"
  }
}

proc tile {row column index} {
  return [lindex [dict get $::tiles "$row $column"] $index]
}

# Check the channels and margins of the array
if {[dict size $tiles]} {
  set before $failures
  set last_row [expr {$tile_rows - 1}]
  set last_column [expr {$tile_columns - 1}]
  for {set row 0} {$row < $tile_rows} {incr row} {
    for {set column 1} {$column < $tile_columns} {incr column} {
      if {[tile $row $column 2] != [tile $row 0 2]} {
        fault "tile [tile $row $column 0] is not level with [tile $row 0 0]"
      }
    }
  }
  for {set column 0} {$column < $tile_columns} {incr column} {
    for {set row 1} {$row < $tile_rows} {incr row} {
      if {[tile $row $column 1] != [tile 0 $column 1]} {
        fault "tile [tile $row $column 0] is not in line with [tile 0 $column 0]"
      }
    }
  }
  set limit [expr {round($check_max_channel * $dbu)}]
  set gaps {}
  for {set column 0} {$column < $last_column} {incr column} {
    lappend gaps "between columns $column and [expr {$column + 1}]" \
      [expr {[tile 0 [expr {$column + 1}] 1] - [tile 0 $column 3]}]
  }
  for {set row 0} {$row < $last_row} {incr row} {
    set gap [expr {[tile $row 0 2] - [tile [expr {$row + 1}] 0 4]}]
    if {$row == 1} {
      set spine $gap
      if {$gap <= $limit} {
        fault "the spine between rows 1 and 2 is only [um $gap] um"
      }
      continue
    }
    lappend gaps "between rows $row and [expr {$row + 1}]" $gap
  }
  lappend gaps "west margin" [expr {[tile 0 0 1] - [$die xMin]}]
  lappend gaps "east margin" [expr {[$die xMax] - [tile 0 $last_column 3]}]
  lappend gaps "north margin" [expr {[$die yMax] - [tile 0 0 4]}]
  lappend gaps "south margin" [expr {[tile $last_row 0 2] - [$die yMin]}]
  foreach {name gap} $gaps {
    if {$gap < 0} {
      fault "tiles overlap $name"
    } elseif {$gap > $limit} {
      fault [format "the channel %s is %.3f um, over %.1f um" $name [um $gap] $check_max_channel]
    }
  }
  if {$failures == $before} {
    verdict 1 [format "channels and margins %.3f to %.3f um, spine %.3f um" \
      [um [tcl::mathfunc::min {*}[dict values $gaps]]] [um [tcl::mathfunc::max {*}[dict values $gaps]]] [um $spine]]
  }
}

# Check the routing and supply layers
set signal_top [lindex [split $signal_layers -] end]
verdict [expr {$signal_top eq $top_signal_layer}] "signal routing ends at $signal_top; the limit is $top_signal_layer"
set high_wires {}
set supply_top 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          set supply_top [expr {max($supply_top, [[$sbox getTechLayer] getRoutingLevel])}]
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > [level $top_signal_layer]} {
      lappend high_wires [$net getName]
      break
    }
  }
}
verdict [expr {![llength $high_wires]}] \
  "signal wires at or below $top_signal_layer; [llength $high_wires] nets above [join [lrange $high_wires 0 4] ", "]"
verdict [expr {$supply_top == [level $top_supply_layer]}] \
  "supply wiring reaches routing level $supply_top; the limit $top_supply_layer is level [level $top_supply_layer]"

# Check that no pin lies above the limits
set high_pins {}
foreach bterm [$block getBTerms] {
  set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $top_supply_layer : $top_signal_layer}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [level $limit]} {
        lappend high_pins "[$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
verdict [expr {![llength $high_pins]}] \
  "pins at or below $top_signal_layer, supply pins at or below $top_supply_layer; [llength $high_pins] above [join [lrange $high_pins 0 4] ", "]"

# Check the pins on one edge, with the clock pin at its middle
if {[info exists pin_side]} {
  set off_side {}
  set clock_offset ""
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set on_side [switch $pin_side {
          bottom {expr {[$box yMin] == [$die yMin]}}
          top {expr {[$box yMax] == [$die yMax]}}
          left {expr {[$box xMin] == [$die xMin]}}
          right {expr {[$box xMax] == [$die xMax]}}
        }]
        if {!$on_side} {
          lappend off_side $name
        }
        if {$name eq $pin_clock} {
          set horizontal [expr {$pin_side in {bottom top}}]
          set middle [expr {$horizontal ? ([$die xMin] + [$die xMax]) / 2 : ([$die yMin] + [$die yMax]) / 2}]
          set centre [expr {$horizontal ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
          set clock_offset [um [expr {abs($centre - $middle)}]]
        }
      }
    }
  }
  verdict [expr {![llength $off_side]}] \
    "signal pins on the $pin_side edge; [llength $off_side] elsewhere [join [lrange $off_side 0 4] ", "]"
  verdict [expr {$clock_offset ne "" && $clock_offset <= 1.0}] \
    "clock pin $pin_clock within 1 um of the middle of the edge ([expr {$clock_offset eq "" ? "not found" : [format "%.3f um off" $clock_offset]}])"
}

# Check the pins of each group by edge, span and layer
proc group_bits {group} {
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $group -> base low high]} {
    set bits {}
    for {set index $low} {$index <= $high} {incr index} {
      lappend bits "$base\[$index\]"
    }
    return $bits
  }
  if {[[ord::get_db_block] findBTerm $group] ne "NULL"} {
    return [list $group]
  }
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp {^(.+)\[(\d+)\]$} [$bterm getName] -> base index] && $base eq $group} {
      lappend bits [$bterm getName]
    }
  }
  return $bits
}

if {[info exists pin_groups] && [dict size $tiles]} {
  set before $failures
  set grouped [dict create]
  foreach {edge span groups} $pin_groups {
    switch -regexp -matchvar match -- $span {
      {^spine$} {lassign [list [tile 2 0 4] [tile 1 0 2]] low high}
      {^column(\d)$} {lassign [list [tile 0 [lindex $match 1] 1] [tile 0 [lindex $match 1] 3]] low high}
      {^middle$} {lassign [list [tile 0 1 3] [tile 0 2 1]] low high}
      default {fault "pin span $span is not known"; continue}
    }
    set layers [expr {$edge in {west east} ? $pin_layers_horizontal : $pin_layers_vertical}]
    foreach group $groups {
      set ports [group_bits $group]
      if {![llength $ports]} {
        fault "pin group $group names no port"
        continue
      }
      foreach port $ports {
        dict set grouped $port 1
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
          fault "port $port has no pin"
          continue
        }
        foreach bpin [$bterm getBPins] {
          foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set side [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
              [$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" : "inside"}]
            set along [expr {$edge in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
            if {$side ne $edge} {
              fault "pin $port is on the $side edge, not the $edge edge"
            } elseif {$along < $low || $along > $high} {
              fault [format "pin %s at %.3f um lies outside its span %s (%.3f to %.3f um)" $port [um $along] $span [um $low] [um $high]]
            }
            if {$layer ni $layers} {
              fault "pin $port is on $layer, not on [join $layers /]"
            }
          }
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $grouped [$bterm getName]]} {
      fault "port [$bterm getName] is in no pin group"
    }
  }
  if {$failures == $before} {
    verdict 1 "[dict size $grouped] pins on their edges, spans and layers"
  }
}

# Check that every row holds taps no more than twice the tap distance apart
set rows_without 0
set wide_gaps 0
set taps_by_row [dict create]
foreach tap $taps {
  dict lappend taps_by_row [[$tap getBBox] yMin] [[$tap getBBox] xMin]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set places {}
  foreach x [expr {[dict exists $taps_by_row [$box yMin]] ? [dict get $taps_by_row [$box yMin]] : {}}] {
    if {$x >= [$box xMin] && $x < [$box xMax]} {
      lappend places $x
    }
  }
  if {![llength $places]} {
    incr rows_without
    continue
  }
  set edges [concat [$box xMin] [lsort -integer $places] [$box xMax]]
  foreach a [lrange $edges 0 end-1] b [lrange $edges 1 end] {
    if {$b - $a > 2 * $tap_distance * $dbu} {
      incr wide_gaps
    }
  }
}
verdict [expr {[llength $taps] > 0 && $rows_without == 0 && $wide_gaps == 0}] \
  "taps: [llength $taps] cells, $rows_without rows without one, $wide_gaps gaps over [expr {2 * $tap_distance}] um"

# Check the supply vias onto every tile's pins
proc via_layers {sbox} {
  set via [$sbox getTechVia]
  if {$via eq "NULL"} {
    set via [$sbox getBlockVia]
  }
  if {$via eq "NULL"} {
    return {}
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

if {[dict size $tiles]} {
  lassign [lindex $tile_connects 0] via_bottom via_top
  set joined [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] || [via_layers $sbox] ne [list $via_bottom $via_top]} {
          continue
        }
        dict for {key tile} $tiles {
          lassign $tile name x0 y0 x1 y1
          if {[$sbox xMin] >= $x0 && [$sbox xMax] <= $x1 && [$sbox yMin] >= $y0 && [$sbox yMax] <= $y1} {
            dict incr joined "$name [$net getName]"
          }
        }
      }
    }
  }
  set before $failures
  dict for {key tile} $tiles {
    set name [lindex $tile 0]
    foreach net [list $supply_power $supply_ground] {
      if {![dict exists $joined "$name $net"]} {
        fault "tile $name has no via from $via_bottom to $via_top on $net"
      }
    }
  }
  if {$failures == $before} {
    verdict 1 "every tile's $supply_power and $supply_ground pins take vias from $via_bottom to $via_top"
  }
}

# Find the scan inputs, tile pins and scan outputs that a net reaches
# Only these continue a chain, since a flop's output also feeds logic.
set scan_masters [lmap pair $::env(SCAN_MAP) {lindex [split $pair :] 1}]
proc scan_stops {net} {
  lassign [downstream $net] pins ports
  set stops {}
  foreach iterm $pins {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$master in $::scan_masters && $pin eq $::scan_data_pin} {
      lappend stops [list flop $inst]
    } elseif {[info exists ::tile_master] && $master eq $::tile_master} {
      lappend stops [list tile "[$inst getName]/$pin"]
    }
  }
  foreach port $ports {
    if {[string match "$::scan_out*" $port]} {
      lappend stops [list port $port]
    }
  }
  return $stops
}

# Name a flop's clock port, and whether it is reached without passing a clock gate
# Flops share clock nets by the thousand, so each net is traced once.
set clock_of_net [dict create]
proc clock_source {inst} {
  foreach pin [signal_pins $inst INPUT] {
    if {[$pin getSigType] ne "CLOCK"} {
      continue
    }
    set net [$pin getNet]
    if {![dict exists $::clock_of_net $net]} {
      set port [upstream_port $net 1]
      dict set ::clock_of_net $net [list $port [expr {$port ne "" && [upstream_port $net] eq $port}]]
    }
    return [dict get $::clock_of_net $net]
  }
  return [list "" 0]
}

proc port_name {base index} {
  if {$::scan_chains == 1 && [[ord::get_db_block] findBTerm $base] ne "NULL"} {
    return $base
  }
  return "$base\[$index\]"
}

# Trace each chain from its scan input to its scan output, and the clock port of each flop
set chain_of_clock [dict create]
foreach {clock chain} $scan_clock_chains {
  dict set chain_of_clock $chain $clock
}
set in_chain [dict create]
set complete 0
set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set in_port [port_name $scan_in $chain]
  set out_port [port_name $scan_out $chain]
  set bterm [$block findBTerm $in_port]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set members {}
  set ended ""
  while {1} {
    set stops [lsearch -all -inline -not -index 0 [scan_stops $net] tile]
    if {[llength $stops] != 1} {
      fault "chain $chain forks or stops after [expr {[llength $members] ? [[lindex $members end] getName] : $in_port}]: [llength $stops] next stops"
      break
    }
    lassign [lindex $stops 0] kind object
    if {$kind eq "port"} {
      set ended $object
      break
    }
    if {$kind ne "flop" || [dict exists $in_chain $object]} {
      fault "chain $chain runs into [expr {$kind eq "flop" ? "[$object getName] a second time" : $object}]"
      break
    }
    dict set in_chain $object $chain
    lappend members $object
    set net [[$object findITerm $scan_output_pin] getNet]
  }
  if {$ended eq ""} {
    continue
  }
  if {$ended ne $out_port} {
    fault "chain $chain from $in_port ends at $ended, not at $out_port"
    continue
  }
  incr complete
  incr chained [llength $members]

  # Check the chain's clock, traced through buffers and clock gates
  set clocks {}
  set unclocked {}
  set gated 0
  foreach inst $members {
    lassign [clock_source $inst] clock direct
    if {$clock eq ""} {
      lappend unclocked [$inst getName]
      continue
    }
    lappend clocks $clock
    if {!$direct} {
      incr gated
    }
  }
  set clocks [lsort -unique $clocks]
  set wanted [expr {[dict exists $chain_of_clock $chain] ? [dict get $chain_of_clock $chain] : ""}]
  if {[llength $unclocked]} {
    fault "chain $chain holds [llength $unclocked] flops whose clock reaches no port, such as [lrange $unclocked 0 4]"
  }
  if {[llength $clocks] > 1} {
    fault "chain $chain mixes the clocks [join $clocks {, }]"
  } elseif {$wanted ne "" && $clocks ne $wanted} {
    fault "chain $chain is clocked by $clocks, not $wanted"
  } elseif {$wanted eq "" && $clocks in [dict values $chain_of_clock]} {
    fault "chain $chain holds $clocks flops, which belong to chain [lindex [dict keys [dict filter $chain_of_clock value $clocks]] 0]"
  }
  foreach pattern $scan_sync_first {
    if {[llength $members] && [string match $pattern [[lindex $members end] getName]]} {
      fault "chain $chain ends on the synchronizer stage [[lindex $members end] getName]"
    }
  }
  puts "  chain $chain: $in_port to $out_port, [llength $members] flops on [join $clocks /], $gated of them behind clock gates"
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    incr scan_flops
  }
}
verdict [expr {$complete == $scan_chains}] "scan chains: $complete of $scan_chains complete"
verdict [expr {$chained == $scan_flops && $scan_flops > 0}] "scan flops: $chained of $scan_flops in complete chains"

# Check that the tile chains pass through
if {[dict size $tiles]} {
  set before $failures
  set through 0
  dict for {key tile} $tiles {
    lassign $key row column
    set name [lindex $tile 0]
    set inst [$block findInst $name]
    set index [expr {$row * $tile_columns + $column}]
    for {set bit 0} {$bit < $tile_scan_chains} {incr bit} {
      set chain [expr {$scan_chains + $tile_scan_chains * $index + $bit}]
      set in_port [$block findBTerm "$scan_in\[$chain\]"]
      if {$in_port eq "NULL" || [scan_stops [$in_port getNet]] ne [list [list tile "$name/$scan_in\[$bit\]"]]} {
        fault "$scan_in\[$chain\] does not reach $name/$scan_in\[$bit\] alone"
        continue
      }
      if {[scan_stops [[$inst findITerm "$scan_out\[$bit\]"] getNet]] ne [list [list port "$scan_out\[$chain\]"]]} {
        fault "$name/$scan_out\[$bit\] does not reach $scan_out\[$chain\] alone"
        continue
      }
      incr through
    }
  }
  verdict [expr {$failures == $before}] "tile chains: $through of [expr {[dict size $tiles] * $tile_scan_chains}] pass through"
}

if {$failures} {
  puts "check: $failures failed"
  exit 1
}
puts "check: all passed"
