# Clock latency and skew of one level

set level $::env(LEVEL)
set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set_thread_count $::env(THREADS)

proc step {text} {
  puts "\[clock_report $::level $::corner [clock format [clock seconds] -format %H:%M:%S]\] $text"
}

proc fail {text} {
  puts "FAIL: clock_report: $text"
  exit 1
}

proc need_file {path} {
  if {$path eq "" || ![file readable $path]} {
    fail "missing input file '$path'"
  }
}

# Read one corner, the tiles' netlists linked in at the top
foreach lib $::env(LIBS) {
  need_file $lib
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  need_file $netlist
  read_verilog $netlist
}
link_design $::env(TOP)
set tiles {}
if {$::env(TILE_CELL) ne ""} {
  set tiles [get_cells -filter "ref_name == $::env(TILE_CELL)" *]
  if {[llength $tiles] != $::env(TILE_COUNT)} {
    fail "[llength $tiles] instances of $::env(TILE_CELL), not $::env(TILE_COUNT)"
  }
}
set tile_names [lmap tile $tiles { get_full_name $tile }]
step "linked $::env(TOP) from $::env(NETLISTS)[expr {[llength $tiles] ? ", [llength $tiles] tiles flat" : ""}]"

# Read the constraints and the wires
# Derates are taken off, so that the figures are those of the trees themselves.
read_sdc $::env(SDC_FILE)
unset_timing_derate
set_propagated_clock [all_clocks]
need_file $::env(SPEF)
read_spef $::env(SPEF)
foreach tile $tile_names {
  need_file $::env(TILE_SPEF)
  read_spef -path $tile $::env(TILE_SPEF)
}
step "wires from $::env(SPEF)[expr {[llength $tiles] ? " and $::env(TILE_SPEF) for each tile" : ""}]"

proc tile_of {name} {
  foreach tile $::tile_names {
    if {[string match $tile/* $name]} {
      return $tile
    }
  }
  return ""
}

# Find the tiles' pin registers, fed from a tile input or driving a tile output
set pin_registers {}
foreach tile $tile_names {
  set inputs [get_pins -quiet [lmap port $::env(PIN_INPUTS) { string cat $tile/$port* }]]
  set outputs [get_pins -quiet [lmap port $::env(PIN_OUTPUTS) { string cat $tile/$port* }]]
  if {![llength $inputs] || ![llength $outputs]} {
    fail "$tile has no pins named $::env(PIN_INPUTS) or $::env(PIN_OUTPUTS)"
  }
  set found [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
    [get_fanin -to $outputs -startpoints_only -only_cells]]
  foreach cell $found {
    if {[string match $tile/* [get_full_name $cell]]} {
      dict set pin_registers [get_full_name $cell] 1
    }
  }
}
if {[llength $tiles]} {
  step "[dict size $pin_registers] pin registers in the tiles"
}

# Earliest early arrival, latest late arrival and mean of the midpoints of {early late} pairs
proc summary {pairs} {
  set low [tcl::mathfunc::min {*}[lmap pair $pairs { lindex $pair 0 }]]
  set high [tcl::mathfunc::max {*}[lmap pair $pairs { lindex $pair 1 }]]
  set sum [tcl::mathop::+ 0.0 {*}[lmap pair $pairs { expr {([lindex $pair 0] + [lindex $pair 1]) / 2} }]]
  return [list $low $high [expr {$sum / [llength $pairs]}]]
}

proc clock_gate {cell} {
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {[get_property $output is_clock]} {
      return 1
    }
  }
  return 0
}

# Read the rising edge's early and late arrival at each register clock pin, clock gates left out
set failures 0
set counted 0
set report [open $out_dir/latency_$corner.tsv w]
puts $report "clock\tgroup\tearly_ps\tlate_ps\tpin"
foreach clock_name $::env(CLOCKS) {
  set clock [get_clocks $clock_name]
  if {![llength $clock]} {
    fail "no clock $clock_name"
  }
  set period [get_property $clock period]
  set rise [sta::time_sta_ui [lindex [[lindex $clock 0] waveform] 0]]
  set groups [dict create own {} tile_pin {} tile_other {}]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[clock_gate $cell]} {
      continue
    }
    incr counted
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    foreach arrival [list $early $late] {
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        fail "no clock arrival at [get_full_name $pin]"
      }
    }
    set name [get_full_name $cell]
    if {[tile_of $name] eq ""} {
      set group own
    } elseif {[dict exists $pin_registers $name]} {
      set group tile_pin
    } else {
      set group tile_other
    }
    dict lappend groups $group [list [expr {$early - $rise}] [expr {$late - $rise}]]
    puts $report [format "%s\t%s\t%.2f\t%.2f\t%s" $clock_name $group [expr {$early - $rise}] [expr {$late - $rise}] \
      [get_full_name $pin]]
  }

  # Report each group and the level
  # At the top the level's figures take its own registers and the tiles' pin registers, between which
  # its paths run. The tiles' other registers are reported apart.
  set level_latencies [concat [dict get $groups own] [dict get $groups tile_pin]]
  if {![llength $level_latencies]} {
    fail "$clock_name reaches no register"
  }
  dict set groups level $level_latencies
  foreach group {own tile_pin tile_other level} {
    if {[llength [dict get $groups $group]]} {
      lassign [summary [dict get $groups $group]] low high mean
      step [format "%s %s: %d registers, latency %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
        $clock_name $group [llength [dict get $groups $group]] $low $high $mean [expr {$high - $low}]]
    }
  }
  lassign [summary $level_latencies] low high mean
  set skew [expr {$high - $low}]
  set skew_limit [expr {$::env(SKEW_SHARE) * $period}]
  set latency_limit [expr {$::env(LATENCY_SHARE) * $period}]
  puts [format "FIGURE %s_%s_%s_skew_ps %.1f" $level $clock_name $corner $skew]
  puts [format "FIGURE %s_%s_%s_latency_max_ps %.1f" $level $clock_name $corner $high]
  puts [format "FIGURE %s_%s_%s_latency_min_ps %.1f" $level $clock_name $corner $low]
  puts [format "FIGURE %s_%s_%s_latency_mean_ps %.1f" $level $clock_name $corner $mean]
  if {$skew > $skew_limit} {
    puts [format "FAIL: clock_report: %s %s at %s: skew %.1f ps exceeds %.1f ps" $level $clock_name $corner $skew $skew_limit]
    incr failures
  }
  if {$high > $latency_limit} {
    puts [format "FAIL: clock_report: %s %s at %s: latency %.1f ps exceeds %.1f ps" $level $clock_name $corner $high \
      $latency_limit]
    incr failures
  }
}
close $report

# Fail on registers that none of the clocks reaches
set registers 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![clock_gate [get_cells -of_objects $pin]]} {
    incr registers
  }
}
if {$registers != $counted} {
  puts "FAIL: clock_report: [expr {$registers - $counted}] of $registers registers are clocked by none of $::env(CLOCKS)\
    on a rising edge"
  incr failures
}
step "$counted of $registers registers reached by $::env(CLOCKS)"

if {$failures} {
  fail "failed at $corner, see the lines above"
}
step "PASS: skew and latency within their limits at $corner"
