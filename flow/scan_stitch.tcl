# Scan chain stitching

source [file join [file dirname [info script]] common.tcl]
load_stage place_global
set block [ord::get_db_block]

# Sort the scan flops by clock
set scan_masters [lmap pair $::env(SCAN_MAP) {lindex [split $pair :] 1}]
set clock_of [dict create]
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[dict exists $clock_of $inst]} {
      fail "flop [$inst getName] is clocked by [dict get $clock_of $inst] and [get_name $clock]"
    }
    dict set clock_of $inst [get_name $clock]
  }
}
set chain_of_clock [dict create {*}$scan_clock_chains]
set flops_of [dict create]
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  if {![dict exists $clock_of $inst]} {
    fail "scan flop [$inst getName] is clocked by no clock"
  }
  set clock [dict get $clock_of $inst]
  set key [expr {[dict exists $chain_of_clock $clock] ? $clock : "location"}]
  set box [$inst getBBox]
  dict lappend flops_of $key [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  incr count
}
set location_chains [expr {$scan_chains - [dict size $chain_of_clock]}]
step "$count scan flops into $scan_chains chains, [dict size $chain_of_clock] of them by clock"

# Order flops in bands of rows, turning at each band's end
proc snake {flops band upward} {
  set bands [dict create]
  foreach flop $flops {
    dict lappend bands [expr {[lindex $flop 1] / $band}] $flop
  }
  set keys [lsort -integer [dict keys $bands]]
  if {!$upward} {
    set keys [lreverse $keys]
  }
  set ordered {}
  set turn 0
  foreach key $keys {
    set row [lsort -integer -index 0 [dict get $bands $key]]
    lappend ordered {*}[expr {$turn ? [lreverse $row] : $row}]
    set turn [expr {!$turn}]
  }
  return $ordered
}

# Run a stripe up its west half and back down its east half
proc stripe_order {flops band} {
  set flops [lsort -integer -index 0 $flops]
  set half [expr {[llength $flops] / 2}]
  return [concat [snake [lrange $flops 0 [expr {$half - 1}]] $band 1] [snake [lrange $flops $half end] $band 0]]
}

# Name what drives a flop's clock pin: a clock gate, a port or another cell
proc clock_driver {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [[$iterm getInst] getName]
    }
  }
  return [$net getName]
}

# Keep a synchronizer's first stage and a flop that drives a port off a chain's end
proc fit_to_end {inst} {
  foreach pattern $::scan_sync_first {
    if {[string match $pattern [$inst getName]]} {
      return 0
    }
  }
  set net [[$inst findITerm $::scan_output_pin] getNet]
  return [expr {$net ne "NULL" && ![llength [$net getBTerms]]}]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Remove what drove a net that nothing reads any more, such as a tie-off
proc sweep_net {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm getIoType] eq "INPUT"} {
        lappend inputs $other
      } elseif {$other ne $net} {
        return
      }
    }
    step "remove [[$inst getMaster] getName] [$inst getName]"
    odb::dbInst_destroy $inst
    foreach input $inputs {
      sweep_net $input
    }
  }
  odb::dbNet_destroy $net
}

proc port_name {base index} {
  if {$::scan_chains == 1 && [[ord::get_db_block] findBTerm $base] ne "NULL"} {
    return $base
  }
  return "$base\[$index\]"
}

# Group the flops into chains
# Flops of a listed clock make a chain of their own. The rest are cut into stripes west to east.
set members_of [dict create]
dict for {clock chain} $chain_of_clock {
  if {![dict exists $flops_of $clock]} {
    fail "no scan flop is clocked by $clock"
  }
  dict set members_of $chain [dict get $flops_of $clock]
}
set by_x [lsort -integer -index 0 [dict get $flops_of location]]
set located [llength $by_x]
set stripe 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {[dict exists $members_of $chain]} {
    continue
  }
  dict set members_of $chain [lrange $by_x [expr {$stripe * $located / $location_chains}] \
    [expr {($stripe + 1) * $located / $location_chains - 1}]]
  incr stripe
}

# Stitch each chain
set band [expr {int($scan_band * [dbu])}]
set table [open $report_dir/scan_chains.tsv w]
set order [open $report_dir/scan_order.txt w]
puts $table "chain\tscan_in\tscan_out\tclock\tlength\tpolarity\tfirst\tlast"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lmap flop [stripe_order [dict get $members_of $chain] $band] {lindex $flop 2}]
  set clocks [lsort -unique [lmap inst $members {dict get $clock_of $inst}]]
  if {[llength $clocks] != 1} {
    fail "chain $chain mixes the clocks $clocks"
  }

  # Keep the flops behind one clock gate together
  # A shift hop between two gated trees parts high in the tree, and is short of hold by the derates on
  # both branches. Each gate's flops keep their order along the stripe.
  if {[info exists scan_group_by_gate] && $scan_group_by_gate} {
    set groups [dict create]
    foreach inst $members {
      dict lappend groups [clock_driver $inst] $inst
    }
    set members [concat {*}[dict values $groups]]
  }

  # Move a flop that may not end the chain away from its end
  set last [expr {[llength $members] - 1}]
  for {set index $last} {$index >= 0 && ![fit_to_end [lindex $members $index]]} {incr index -1} {}
  if {$index < 0} {
    fail "chain $chain has no flop that may end it"
  }
  set end_flop [lindex $members $index]
  set members [lreplace $members $index $index]
  lappend members $end_flop

  # Wire scan input, flops and scan output
  set in_port [port_name $scan_in $chain]
  set out_port [port_name $scan_out $chain]
  set previous [port_net $in_port]
  foreach inst $members {
    set data [$inst findITerm $scan_data_pin]
    $data disconnect
    $data connect $previous
    set previous [[$inst findITerm $scan_output_pin] getNet]
  }
  set out_bterm [$block findBTerm $out_port]
  set old_net [$out_bterm getNet]
  $out_bterm disconnect
  $out_bterm connect $previous
  if {$old_net ne "NULL"} {
    sweep_net $old_net
  }

  # Record the chain
  set length [llength $members]
  set polarity [expr {$scan_inverts && $length % 2 ? "inverted" : "same"}]
  puts $table "$chain\t$in_port\t$out_port\t$clocks\t$length\t$polarity\t[[lindex $members 0] getName]\t[[lindex $members end] getName]"
  puts $order "chain $chain $in_port $out_port $clocks $length $polarity"
  foreach inst $members {
    puts $order "  [$inst getName]"
  }
  step "chain $chain: $in_port to $out_port, $clocks, $length flops, $polarity"
}

close $order

# Check that the tiles' chains pass through, buffers allowed
if {[info exists tile_master]} {
  set through 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} {
      continue
    }
    regexp $tile_pattern [$inst getName] -> row column
    set tile [expr {$row * $tile_columns + $column}]
    for {set index 0} {$index < $tile_scan_chains} {incr index} {
      set chain [expr {$scan_chains + $tile_scan_chains * $tile + $index}]
      set source [upstream_port [[$inst findITerm "$scan_in\[$index\]"] getNet]]
      set sinks [lindex [downstream [[$inst findITerm "$scan_out\[$index\]"] getNet]] 1]
      if {$source ne "$scan_in\[$chain\]"} {
        fail "[$inst getName]/$scan_in\[$index\] is driven from [expr {$source eq "" ? "no port" : $source}], not $scan_in\[$chain\]"
      }
      if {$sinks ne [list "$scan_out\[$chain\]"]} {
        fail "[$inst getName]/$scan_out\[$index\] reaches [expr {$sinks eq "" ? "no port" : $sinks}], not $scan_out\[$chain\]"
      }
      puts $table "$chain\t$scan_in\[$chain\]\t$scan_out\[$chain\]\tcore_clk\t-\ttile\t[$inst getName]\t[$inst getName]"
      incr through
    }
  }
  step "$through tile chains pass through"
}
close $table

check_supply_pins
check_endpoints
save_stage scan_stitch
