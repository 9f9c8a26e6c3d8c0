# Timing view read back in a chip wrapper

set level $::env(READBACK_LEVEL)
set corner $::env(READBACK_CORNER)
set mode $::env(READBACK_MODE)
set step "timing $level $corner[expr {$mode eq "func" ? "" : " $mode"}]"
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
  puts "PASS: $::step: read, linked, constrained and timed"
  exit 0
}

# Read the kit's cells and the macro's view
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIB)] {
  if {[catch {read_liberty $lib} message]} {
    fail "$lib: $message"
  }
}
set macro_cells [get_lib_cells -quiet */$level]
if {[llength $macro_cells] != 1} {
  fail "[llength $macro_cells] cells named $level in the libraries read, not one"
  finish
}
puts "$step: cell [get_full_name $macro_cells] from $::env(MACRO_LIB)"

# Link the wrapper
if {[catch {read_verilog $::env(WRAPPER)} message] || [catch {link_design ${level}_chip} message]} {
  fail "wrapper: $message"
  finish
}
set macro [get_cells -quiet u_macro]
if {[llength $macro] != 1 || [get_property $macro ref_name] ne $level} {
  fail "u_macro is not linked to $level"
  finish
}
puts "$step: linked ${level}_chip, [llength [get_pins u_macro/*]] pins on u_macro"

# Read the chip constraints
if {[catch {read_sdc $::env(CHIP_SDC)} message]} {
  fail "$::env(CHIP_SDC): $message"
  finish
}
foreach clock [get_clocks *] {
  puts "$step: clock [get_name $clock] period [get_property $clock period]"
}

# Check the periods of the mode
foreach entry $::env(READBACK_PERIODS) {
  lassign [split $entry =] name period
  set clock [get_clocks -quiet $name]
  if {[llength $clock] != 1} {
    fail "no clock $name"
  } elseif {abs([get_property $clock period] - $period) > 0.01} {
    fail "clock $name has a period of [get_property $clock period], not $period"
  }
}

# Count the macro's arcs that the timer built
set arcs [concat {*}[get_timing_edges -of_objects $macro]]
puts "$step: [llength $arcs] timing arcs on u_macro"
if {[llength $arcs] == 0} {
  fail "no timing arc on u_macro"
}

# Report the worst paths and every check type
report_checks -path_delay max -group_path_count 2 -digits 1
report_checks -path_delay min -group_path_count 2 -digits 1
report_check_types -max_delay -min_delay -recovery -removal -max_slew -max_capacitance -max_fanout \
  -min_pulse_width -min_period -digits 1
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

# Check that every scan port has a clocked setup and hold path through the macro
# An input's paths end at the macro's setup and hold arcs, and an output's start at its clock-to-output arc.
foreach pattern $::env(READBACK_SCAN) {
  set ports [get_ports -quiet $pattern]
  if {[llength $ports] == 0} {
    fail "no port matches $pattern"
    continue
  }
  set clocked [dict create]
  foreach port $ports {
    set name [get_full_name $port]
    set input [expr {[get_property $port direction] eq "input"}]
    set slacks {}
    foreach delay {max min} {
      set paths [find_timing_paths -path_delay $delay -group_path_count 1 \
        {*}[expr {$input ? [list -from $port] : [list -to $port]}]]
      if {[llength $paths] == 0} {
        fail "$name has no $delay path"
        break
      }
      set path [lindex $paths 0]
      set clock [get_property $path [expr {$input ? "endpoint_clock" : "startpoint_clock"}]]
      if {$clock eq "" || $clock eq "NULL"} {
        fail "$name has no clock on its $delay path"
        break
      }
      lappend slacks [format %.1f [get_property $path slack]]
    }
    if {[llength $slacks] == 2} {
      dict lappend clocked [get_name $clock] $name
      puts "$step: $name [get_name $clock] max slack [lindex $slacks 0] min slack [lindex $slacks 1]"
    }
  }
  dict for {clock names} $clocked {
    puts "$step: [llength $names] of [llength $ports] ports $pattern timed against $clock"
  }
}
finish
