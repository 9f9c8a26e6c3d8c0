# Routed netlist, wires and mode constraints read back together

set level $::env(READBACK_LEVEL)
set mode $::env(READBACK_MODE)
set step "routed $level $mode"
set failures 0

proc fail {text} {
  puts "FAIL: $::step: $text"
  incr ::failures
}

proc finish {} {
  if {$::failures} {
    puts "FAIL: $::step: $::failures of its checks failed"
    exit 1
  }
  puts "PASS: $::step: netlist, wires and constraints read and timed"
  exit 0
}

# Read the kit's cells and the blocks inside
foreach lib [concat $::env(CELL_LIBS) $::env(BLOCK_LIBS)] {
  if {[catch {read_liberty $lib} message]} {
    fail "$lib: $message"
  }
}

# Link the routed netlist
if {[catch {read_verilog $::env(NETLIST)} message] || [catch {link_design $level} message]} {
  fail "$::env(NETLIST): $message"
  finish
}
set instances [get_cells *]
puts "$step: linked $level, [llength $instances] instances"
foreach block $::env(BLOCKS) {
  set placed [get_cells -quiet -filter "ref_name == $block" *]
  puts "$step: [llength $placed] instances of $block"
  if {[llength $placed] != $::env(BLOCK_COUNT)} {
    fail "[llength $placed] instances of $block, not $::env(BLOCK_COUNT)"
  }
}

# Read the wires and list the nets left without them
if {[catch {read_spef $::env(SPEF)} message]} {
  fail "$::env(SPEF): $message"
  finish
}
sta::with_output_to_variable report {
  report_parasitic_annotation -report_unannotated
}
puts $report

# Accept a driver without wires only where its net has no load
set unloaded 0
set loaded {}
set section ""
foreach line [split $report "\n"] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
    continue
  }
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  if {$section ne "unannotated"} {
    fail "$name has only part of its wires in $::env(SPEF)"
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    set pin [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $pin] == 1 && [llength $net] == 1 && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
      && [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} {
    incr unloaded
  } else {
    lappend loaded $name
  }
}
puts "$step: [llength [get_nets -hierarchical *]] nets, drivers without wires: $unloaded with no load, [llength $loaded] with loads"
foreach name $loaded {
  fail "$name drives a load and has no wires in $::env(SPEF)"
}

# Read the mode's constraints
if {[catch {read_sdc $::env(MODE_SDC)} message]} {
  fail "$::env(MODE_SDC): $message"
  finish
}
foreach clock [get_clocks *] {
  puts "$step: clock [get_name $clock] period [get_property $clock period]"
}

# Report the worst paths and every check type
report_checks -path_delay max -group_path_count 1 -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1
report_check_types -max_delay -min_delay -recovery -removal -min_pulse_width -min_period -digits 1
check_setup -verbose

# Check that each clock has setup and hold paths
foreach clock [get_clocks *] {
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -path_group [get_name $clock]]
    if {[llength $paths] == 0} {
      fail "no $delay path in group [get_name $clock]"
      continue
    }
    puts "$step: worst $delay slack of [get_name $clock] [format %.1f [get_property [lindex $paths 0] slack]]"
  }
}
finish
