# Top clock gate copies

source [file join [file dirname [info script]] geometry.tcl]

# Name the tile column nearest a point and its band: north of, in or south of the spine
proc clock_region {x y} {
  set distances [lmap centre $::column_centres {expr {abs($x - $centre)}}]
  set column [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
  if {$y > $::spine_top} {
    return [list $column north]
  } elseif {$y < $::spine_bottom} {
    return [list $column south]
  }
  return [list $column spine]
}

proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Move a cell onto the site grid at the centre of the given pins' cells
proc place_at_centre {inst iterms} {
  set xs [lmap iterm $iterms {lindex [cell_centre [$iterm getInst]] 0}]
  set ys [lmap iterm $iterms {lindex [cell_centre [$iterm getInst]] 1}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [[$inst getMaster] getWidth] / 2}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set x [expr {$x / $::site_width * $::site_width}]
  set y [expr {$y / $::row_height * $::row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Find the spine and the tile columns
set geometry [top_geometry]
set spine_bottom [dict get $geometry spine_y]
set spine_top [expr {$spine_bottom + [dict get $geometry spine_height]}]
set tile_width [dict get $geometry tile_width]
set column_centres [lmap x [dict get $geometry column_x] {expr {$x + $tile_width / 2}}]
set row_height [dict get $geometry row_height]
foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findSite $site]] ne "NULL"} {
    set site_width [$found getWidth]
  }
}

# Number the scan flops along their chains
# With clock_gate_by_chain, a gate's registers are shared out in chain order rather than from west to
# east, so that a shift hop stays behind one copy.
set chain_place [dict create]
if {$clock_gate_by_chain} {
  set channel [open $report_dir/scan_order.txt]
  set position 0
  foreach line [split [read $channel] \n] {
    if {[regexp {^  (\S+)$} $line -> name]} {
      dict set chain_place $name [incr position]
    }
  }
  close $channel
  step "[dict size $chain_place] scan flops numbered along their chains"
}

# Copy the clock gates
# Each gate drives registers over all four tile columns. It gets a copy for every column and band
# that its registers lie in, and for every share of at most clock_gate_fanout registers within one,
# ordered from west to east or along the chains. Every copy takes the gate's clock, enable and test enable nets, and the
# largest group keeps the original cell.
set gate_cells 0
foreach inst [$block getInsts] {
  if {![string match $clock_gate_cells [[$inst getMaster] getName]]} {
    continue
  }
  set regions [dict create]
  foreach iterm [[[$inst findITerm $clock_gate_output] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      set centre [cell_centre [$iterm getInst]]
      set place [lindex $centre 0]
      if {$clock_gate_by_chain && [dict exists $chain_place [[$iterm getInst] getName]]} {
        set place [dict get $chain_place [[$iterm getInst] getName]]
      }
      dict lappend regions [clock_region {*}$centre] [list $place $iterm]
    }
  }
  set groups {}
  dict for {region sinks} $regions {
    set sinks [lmap sink [lsort -real -index 0 $sinks] {lindex $sink 1}]
    set parts [expr {int(ceil(double([llength $sinks]) / $clock_gate_fanout))}]
    for {set part 0} {$part < $parts} {incr part} {
      set first [expr {$part * [llength $sinks] / $parts}]
      set last [expr {($part + 1) * [llength $sinks] / $parts - 1}]
      lappend groups [list [concat $region $part] [lrange $sinks $first $last]]
    }
  }
  set groups [lsort -decreasing -command {apply {{a b} {
    expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}
  }}} $groups]
  set label [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
  foreach group $groups {
    lassign $group key sinks
    if {$group eq [lindex $groups 0]} {
      set gate $inst
    } else {
      set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_clone_[join $key _]"]
      set net [odb::dbNet_create $block "${label}_clone_[join $key _]"]
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        [$gate findITerm $pin] connect [expr {$pin eq $clock_gate_output ? $net : [$iterm getNet]}]
      }
      foreach sink $sinks {
        $sink disconnect
        $sink connect $net
      }
    }
    place_at_centre $gate $sinks
    incr gate_cells
    lassign $key column band
    step "gate [$gate getName] drives [llength $sinks] registers in column $column, $band"
  }
}
global_connect
step "$gate_cells clock gate cells after copying"

# Legalize the gates
detailed_placement -max_displacement $max_displacement
check_legal

# Build the gated trees first
# The main tree then counts each gate's clock pin with the time behind it. With most registers
# behind the gates, it also has fewer sinks to balance and comes out shallower.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match $clock_gate_cells [[$inst getMaster] getName]]} {
    lappend gated_nets [[[$inst findITerm $clock_gate_output] getNet] getName]
  }
}
clock_tree_synthesis {*}$tree_options -clk_nets $gated_nets
step "built the trees of [llength $gated_nets] gated nets"

# Start the main tree from each clock's port
set ::clock_tree_nets {}
foreach clock [all_clocks] {
  set port [$block findBTerm [get_name [lindex [get_property $clock sources] 0]]]
  lappend ::clock_tree_nets [[$port getNet] getName]
}
