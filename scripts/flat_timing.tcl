# Flat against abstract timing of the top

set view $::env(VIEW)
set out_dir $::env(OUT_DIR)
set top $::env(TOP)
set path_count $::env(PATH_COUNT)
set limit_ps $::env(LIMIT_PS)
file mkdir $out_dir
set_thread_count $::env(THREADS)

proc step {text} {
  puts "\[flat_timing $::view [clock format [clock seconds] -format %H:%M:%S]\] $text"
}

proc fail {text} {
  puts "FAIL: flat_timing: $text"
  exit 1
}

proc need_file {path} {
  if {$path eq "" || ![file readable $path]} {
    fail "missing input file '$path'"
  }
}

# Estimate the wires of a top that is not yet routed
# Its wires are estimated from the placement, with the clock wires on the tree's layer as the flow
# has them, and written as SPEF beside a netlist, which both timing runs then read.
if {$view eq "estimate"} {
  source $::env(SETTINGS)
  foreach lef $::env(LEF_FILES) {
    need_file $lef
    read_lef $lef
  }
  foreach lib $::env(LIBS_SS) {
    read_liberty $lib
  }
  need_file $::env(TILE_LIB_SS)
  read_liberty $::env(TILE_LIB_SS)
  need_file $::env(TOP_DB)
  read_db $::env(TOP_DB)
  source $::env(WIRE_RC_TCL)
  set_wire_rc -clock -layer $cts_wire_layer
  estimate_parasitics -placement -spef_file $::env(TOP_SPEF_SS)
  write_verilog -remove_cells [list $tap_cell] $::env(TOP_NETLIST)
  need_file $::env(TOP_SPEF_SS)
  step "estimated the wires of $::env(TOP_DB) into $::env(TOP_SPEF_SS), netlist in $::env(TOP_NETLIST)"
  exit 0
}

if {$view ni {abstract flat}} {
  fail "unknown view '$view'"
}

# Read the libraries at both corners
# The abstract run takes the tile's Liberty views. The flat run links the tile's routed netlist instead.
define_corners ss ff
foreach corner {ss ff} {
  set upper [string toupper $corner]
  foreach lib $::env(LIBS_$upper) {
    need_file $lib
    read_liberty -corner $corner $lib
  }
  if {$view eq "abstract"} {
    need_file $::env(TILE_LIB_$upper)
    read_liberty -corner $corner $::env(TILE_LIB_$upper)
    step "tile view at $corner: $::env(TILE_LIB_$upper)"
  }
}

# Link the top
need_file $::env(TOP_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {$view eq "flat"} {
  need_file $::env(TILE_NETLIST)
  read_verilog $::env(TILE_NETLIST)
}
link_design $top
set tiles [get_cells -filter "ref_name == $::env(TILE_CELL)" *]
if {[llength $tiles] != $::env(TILE_COUNT)} {
  fail "[llength $tiles] instances of $::env(TILE_CELL), not $::env(TILE_COUNT)"
}
step "linked $top with [llength $tiles] tiles from $::env(TOP_NETLIST)"

# Read the constraints
# Port budgets count from the clock edge in both runs, because the register nearest the mean arrival,
# which would be the reference otherwise, moves once the tiles' registers join the flat run.
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set text [utl::teeStringEnd]
set missing [regexp -all -inline -line {^.*not found.*$} $text]
if {[llength $missing]} {
  fail "the constraints name objects that the netlist lacks:\n[join $missing \n]"
}

# Propagate the clocks through both levels' trees
set_propagated_clock [all_clocks]

# Read the wires
foreach corner {ss ff} {
  set upper [string toupper $corner]
  need_file $::env(TOP_SPEF_$upper)
  read_spef -corner $corner $::env(TOP_SPEF_$upper)
  if {$view eq "flat"} {
    need_file $::env(TILE_SPEF_$upper)
    foreach tile $tiles {
      read_spef -corner $corner -path [get_full_name $tile] $::env(TILE_SPEF_$upper)
    }
  }
  step "wires at $corner: $::env(TOP_SPEF_$upper)[expr {$view eq "flat" ? " and $::env(TILE_SPEF_$upper) for each tile" : ""}]"
}

# Time setup at SS and hold at FF
set checks {setup ss max hold ff min}

proc ps {value} {
  return [format %.2f $value]
}

# Worst paths of one check, one for each endpoint, as {slack endpoint startpoint}
proc worst_paths {corner side count args} {
  set rows {}
  foreach end [find_timing_paths -path_delay $side -corner $corner -group_path_count $count \
      -endpoint_path_count 1 -sort_by_slack {*}$args] {
    lappend rows [list [get_property $end slack] [get_full_name [get_property $end endpoint]] \
      [get_full_name [get_property $end startpoint]]]
  }
  return [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]]
}

# Tile of a pin, or the empty string for the top
proc tile_of {name} {
  foreach tile $::tile_names {
    if {[string match $tile/* $name]} {
      return $tile
    }
  }
  return ""
}

set tile_names [lmap tile $tiles { get_full_name $tile }]

# Write the abstract run's worst paths overall, between registers and across the tiles' pins
# The set between registers leaves out the ports, whose budgets count from the clock edge here.
if {$view eq "abstract"} {
  set tile_inputs [get_pins -of_objects $tiles -filter "direction == input"]
  set tile_outputs [get_pins -of_objects $tiles -filter "direction == output"]
  foreach {check corner side} $checks {
    set channel [open $out_dir/abstract_$check.tsv w]
    puts $channel "group\tslack_ps\tendpoint\tstartpoint"
    foreach row [worst_paths $corner $side $path_count] {
      puts $channel "worst\t[join $row \t]"
    }
    foreach row [worst_paths $corner $side $path_count -from [all_registers -clock_pins] -to [all_registers -data_pins]] {
      puts $channel "registers\t[join $row \t]"
    }
    set crossing [lrange [lsort -real -index 0 [concat \
      [worst_paths $corner $side $path_count -to $tile_inputs] \
      [worst_paths $corner $side $path_count -from $tile_outputs]]] 0 [expr {$path_count - 1}]]
    foreach row $crossing {
      puts $channel "crossing\t[join $row \t]"
    }
    close $channel
    lassign [lindex $crossing 0] slack endpoint startpoint
    step "$check at $corner: worst crossing path [ps $slack] ps, $startpoint to $endpoint"
  }
  report_checks -path_delay max -corner ss -group_path_count 5 > $out_dir/abstract_setup_paths.txt
  report_checks -path_delay min -corner ff -group_path_count 5 > $out_dir/abstract_hold_paths.txt
  step "wrote the worst $path_count paths of each check into $out_dir"
  exit 0
}

# Look up the abstract run's endpoints in the flat run
# An endpoint on a tile's pin is a hierarchical pin here, so the worst path through it stands for it.
# Paths of the set between registers start at a register here too.
set register_clocks [all_registers -clock_pins]
set register_data [all_registers -data_pins]
set failures 0
foreach {check corner side} $checks {
  set table $out_dir/abstract_$check.tsv
  need_file $table
  set channel [open $table]
  set rows [lrange [split [string trim [read $channel]] \n] 1 end]
  close $channel
  if {![llength $rows]} {
    fail "$table lists no paths"
  }

  set report [open $out_dir/compare_$check.tsv w]
  puts $report "group\tabstract_ps\tflat_ps\tflat_worse_ps\tendpoint\tflat_endpoint"
  set largest -1e9
  set largest_row {}
  set over 0
  set matched {}
  foreach row $rows {
    lassign [split $row \t] group abstract endpoint startpoint
    set pin [get_pins -quiet $endpoint]
    if {![llength $pin]} {
      set pin [get_ports -quiet $endpoint]
    }
    if {![llength $pin]} {
      fail "endpoint $endpoint of the abstract run is not in the flat netlist"
    }
    set from [expr {$group eq "registers" ? [list -from $register_clocks] : {}}]
    if {[tile_of $endpoint] ne ""} {
      set found [worst_paths $corner $side 1 {*}$from -through $pin]
    } else {
      set found [worst_paths $corner $side 1 {*}$from -to $pin]
    }
    if {![llength $found]} {
      fail "no $check path to $endpoint in the flat run"
    }
    lassign [lindex $found 0] flat flat_endpoint flat_startpoint
    dict set matched $flat_endpoint 1
    set worse [expr {$abstract - $flat}]
    puts $report "$group\t[ps $abstract]\t[ps $flat]\t[ps $worse]\t$endpoint\t$flat_endpoint"
    if {$worse > $largest} {
      set largest $worse
      set largest_row [list $group $endpoint $abstract $flat]
    }
    if {$worse > $limit_ps} {
      incr over
      if {$over <= 10} {
        puts "FAIL: flat_timing: $check at $corner: $endpoint is [ps $worse] ps worse flat ([ps $flat] ps) than\
          abstract ([ps $abstract] ps)"
      }
    }
  }
  close $report
  lassign $largest_row group endpoint abstract flat
  step "$check at $corner: [llength $rows] abstract paths, flat at most [ps $largest] ps worse, at $endpoint\
    ($group, abstract [ps $abstract] ps, flat [ps $flat] ps)"
  puts "FIGURE flat_minus_abstract_${check}_${corner}_ps [ps $largest]"
  if {$over} {
    puts "FAIL: flat_timing: $check at $corner: $over of [llength $rows] paths are more than $limit_ps ps worse flat"
    incr failures
  }

  # List the flat run's own worst paths between registers, and whether the abstract run has them
  set abstract_ends {}
  foreach row $rows {
    dict set abstract_ends [lindex [split $row \t] 2] 1
  }
  set report [open $out_dir/flat_$check.tsv w]
  puts $report "slack_ps\tendpoint\tstartpoint\tin_abstract"
  set counts [dict create listed 0 unlisted 0 inside 0]
  set flat_worst [worst_paths $corner $side $path_count -from $register_clocks -to $register_data]
  foreach row $flat_worst {
    lassign $row slack endpoint startpoint
    set end_tile [tile_of $endpoint]
    if {$end_tile ne "" && [tile_of $startpoint] eq $end_tile} {
      set where inside
    } elseif {[dict exists $abstract_ends $endpoint] || [dict exists $matched $endpoint]} {
      set where listed
    } else {
      set where unlisted
    }
    dict incr counts $where
    puts $report "[ps $slack]\t$endpoint\t$startpoint\t$where"
  }
  close $report
  step "$check at $corner: of the flat run's worst $path_count between registers, [dict get $counts listed] are among the abstract\
    run's, [dict get $counts unlisted] are not, and [dict get $counts inside] lie inside one tile"
  step "$check at $corner: worst flat path between registers [ps [lindex $flat_worst 0 0]] ps, to [lindex $flat_worst 0 1]"
}

report_checks -path_delay max -corner ss -group_path_count 5 > $out_dir/flat_setup_paths.txt
report_checks -path_delay min -corner ff -group_path_count 5 > $out_dir/flat_hold_paths.txt
if {$failures} {
  fail "$failures of 2 checks exceed $limit_ps ps"
}
step "PASS: flat timing is within $limit_ps ps of the abstract on every compared path"
