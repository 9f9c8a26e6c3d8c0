# Tile power estimate

# Read the kit at the typical corner and the database
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::skip_driving_cells 0
read_sdc $::env(POWER_SDC)

# Estimate the wires, or read them extracted
if {$::env(POWER_WIRES) eq "extracted"} {
  read_spef [file rootname $::env(POWER_DB)].spef
} elseif {$::env(POWER_WIRES) eq "global_routing"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Read the workload's activity
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)

# Sum the power by group and write the report
proc group_of {name cell} {
  if {[regexp {^(clkbuf|clkload|hold|rebuffer|load|max|input|output|remap)[0-9_]} $name -> prefix]} {
    return $prefix
  }
  if {[string match "SDF*" $cell]} { return registers }
  if {[string match "ICG*" $cell]} { return clock_gates }
  if {[string match "tc_tile" $cell]} { return tiles }
  return combinational
}

set totals [dict create]
set counts [dict create]
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  if {[string match "TAPCELL*" $cell] || [string match "FILLER*" $cell]} {
    continue
  }
  set group [group_of [get_full_name $inst] $cell]
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
  dict incr counts $group
  dict set totals $group [expr {[dict exists $totals $group] ? [dict get $totals $group] + $total : $total}]
}

set report [open $::env(POWER_REPORT) w]
set sum 0.0
foreach group [lsort [dict keys $totals]] {
  set milliwatts [expr {1e3 * [dict get $totals $group]}]
  set sum [expr {$sum + $milliwatts}]
  puts $report [format "%-14s %6d cells %8.3f mW" $group [dict get $counts $group] $milliwatts]
}
puts $report [format "%-14s %6s       %8.3f mW" total "" $sum]
close $report
report_power
