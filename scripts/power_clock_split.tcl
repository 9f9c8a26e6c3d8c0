# Clock part of the registers' power

set level $::env(LEVEL)
set out_file $::env(OUT_FILE)

proc step {text} {
  puts "\[power_clock_split $::level [clock format [clock seconds] -format %H:%M:%S]\] $text"
  flush stdout
}

proc fail {text} {
  puts "FAIL: power_clock_split: $text"
  exit 1
}

proc need_file {path} {
  if {$path eq "" || ![file readable $path]} {
    fail "missing input file '$path'"
  }
}

proc clean_name {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

# Read the sign-off power check's inputs
foreach path [list $::env(ODB) $::env(SPEF) $::env(PORTS_SDC) $::env(ACTIVITY) {*}$::env(LIBS)] {
  need_file $path
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
step "database $::env(ODB), [llength $::env(LIBS)] Liberty files"

# Take the divider of the parasitics from their header
# The tile's flat names hold a slash, so its parasitics divide with another character, which the
# reader must be told before it starts.
set channel [open $::env(SPEF)]
set divider ""
for {set line_number 0} {$line_number < 100 && [gets $channel line] >= 0} {incr line_number} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
    break
  }
}
close $channel
if {$divider eq ""} {
  fail "no *DIVIDER line in the header of $::env(SPEF)"
}
sta::set_path_divider $divider
read_spef $::env(SPEF)
sta::set_path_divider /
step "parasitics $::env(SPEF), divider '$divider'"

# Load the port loads and the activity of the workload
# The activity script keeps its figures in the array ::so::activity, keyed by pin name with
# dots for dividers, which is read back below to keep each data pin's duty exactly.
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(PORTS_SDC)
namespace eval ::so {}
source $::env(ACTIVITY)
if {![array exists ::so::activity]} {
  fail "$::env(ACTIVITY) set no array ::so::activity"
}
step "activity of [array size ::so::activity] pins from $::env(ACTIVITY)"

# Find the registers and their clock pins
set registers [all_registers -edge_triggered -cells]
if {![llength $registers]} {
  fail "no edge-triggered registers in $::env(ODB)"
}
set clock_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set clock_pins [clean_name $pin] 1
}
step "[llength $registers] registers, [dict size $clock_pins] clock pins"

# Compute the registers' power with the full activity
set scene [sta::cmd_scene]
set full [dict create]
set full_sum 0.0
foreach register $registers {
  set figures [sta::instance_power $register $scene]
  dict set full [clean_name $register] $figures
  set full_sum [expr {$full_sum + [lindex $figures 3]}]
}
step [format "registers with the full activity: %.4f mW" [expr {$full_sum * 1e3}]]

# Stop every pin of a register but its clock
# Each pin keeps its duty, so that state-dependent leakage and clock energy stay as they were.
set stopped 0
foreach register $registers {
  set clocks 0
  foreach pin [get_pins -of_objects $register] {
    if {[$pin is_pwr_gnd]} {
      continue
    }
    set name [clean_name $pin]
    if {[dict exists $clock_pins $name]} {
      incr clocks
      continue
    }
    set key [string map {/ .} $name]
    if {[info exists ::so::activity($key)]} {
      set duty [lindex $::so::activity($key) 1]
    } elseif {[$pin net] eq "NULL"} {
      set duty [lindex [get_property $pin activity] 1]
    } else {
      fail "no activity for the connected pin $name in $::env(ACTIVITY)"
    }
    sta::set_power_pin_activity $pin 0.0 $duty
    incr stopped
  }
  if {$clocks != 1} {
    fail "register [clean_name $register] has $clocks clock pins"
  }
}
step "$stopped data, scan and output pins of the registers set to no toggling"

# Compute the registers' power with only the clock toggling, and write both
set channel [open $out_file w]
puts $channel [join {instance cell internal_w switching_w leakage_w total_w
  clock_internal_w clock_switching_w clock_leakage_w clock_total_w} \t]
set clock_sum 0.0
foreach register $registers {
  set name [clean_name $register]
  set figures [sta::instance_power $register $scene]
  set clock_sum [expr {$clock_sum + [lindex $figures 3]}]
  puts $channel [join [list $name [get_property $register ref_name] {*}[dict get $full $name] {*}$figures] \t]
}
close $channel
step [format "registers with only the clock toggling: %.4f mW" [expr {$clock_sum * 1e3}]]
step "wrote $out_file"
puts "PASS: power_clock_split: [llength $registers] registers"
