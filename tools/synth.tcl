# Synthesis of one level

proc optional_env {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

proc step {text} {
  puts "synth [clock format [clock seconds] -format %H:%M:%S] $text"
}

# Worst setup of a flop's D pin, as tables of rise and fall by the two slews
proc setup_tables {lib_file cell} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set start [string first "cell ($cell)" $text]
  if {$start < 0} {
    return {}
  }
  set stop [string first "\n  cell (" $text [expr {$start + 1}]]
  set body [string range $text $start [expr {$stop < 0 ? "end" : $stop}]]
  set pin_start [string first "pin (D)" $body]
  set pin_stop [string first "\n    pin (" $body [expr {$pin_start + 1}]]
  set pin [string range $body $pin_start [expr {$pin_stop < 0 ? "end" : $pin_stop}]]
  set tables [dict create rise_constraint {} fall_constraint {}]
  foreach group [split [regsub -all {timing \(\) \{} $pin "\x01"] "\x01"] {
    if {![string match "*timing_type : setup_rising;*" $group]} {
      continue
    }
    foreach kind {rise_constraint fall_constraint} {
      set pattern [string map [list KIND $kind] {KIND \([^)]*?\) \{.*?values \((.*?)\);}]
      if {![regexp $pattern $group -> values]} {
        continue
      }
      set rows {}
      foreach {-> row} [regexp -all -inline {"([^"]*)"} $values] {
        lappend rows [lmap value [split $row ,] {string trim $value}]
      }
      set old [dict get $tables $kind]
      if {$old ne ""} {
        set rows [lmap old_row $old new_row $rows {lmap a $old_row b $new_row {expr {max($a, $b)}}}]
      }
      dict set tables $kind $rows
    }
  }
  return $tables
}

set design $::env(DESIGN)
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir
set_thread_count $::env(THREADS)
step "$design from [llength $::env(RTL_FILES)] files, $::env(THREADS) threads"

# Read the slow corner, hardened blocks last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib [optional_env MACRO_LIBS] {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)

# Keep registers as the RTL writes them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep each unit as a module, for counts by unit
set keep_modules [optional_env KEEP_MODULES]
if {[llength $keep_modules]} {
  set_keep_hierarchy {*}$keep_modules
}

# Name the sources
set rtl_options [list -top $design]
foreach box [optional_env BLACKBOXES] {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$::env(RTL_FILES)

# Read the functional constraints
step "constraints $::env(SDC_FILE)"
read_sdc -read_dir $::env(SDC_INCLUDE_DIR) $::env(SDC_FILE)

# Leave room for the scan flop's setup
# Every flop becomes its scan twin after the floorplan, so each register path loses the
# difference of their worst setup, read from the tables at both slews up to 80 ps.
set scan_margin 0
foreach pair $::env(SCAN_MAP) {
  lassign [split $pair :] flop twin
  foreach lib $::env(SYNTH_LIBS) {
    set plain [setup_tables $lib $flop]
    set scan [setup_tables $lib $twin]
    if {$plain eq "" || $scan eq ""} {
      continue
    }
    foreach kind {rise_constraint fall_constraint} {
      foreach plain_row [lrange [dict get $plain $kind] 0 4] scan_row [lrange [dict get $scan $kind] 0 4] {
        foreach a [lrange $plain_row 0 4] b [lrange $scan_row 0 4] {
          set scan_margin [expr {max($scan_margin, $b - $a)}]
        }
      }
    }
  }
}
set scan_margin [expr {int(ceil($scan_margin))}]
step "scan setup margin $scan_margin ps on every register data pin"
set_path_margin $scan_margin -to [all_registers -data_pins]

# Synthesize
step "synthesize"
synthesize -stages $out_dir/stages
write_netlist $out_dir/netlist.v
write_register_record $out_dir/registers.tsv

# Report cells, area and timing
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/timing.txt
report_wns > $out_dir/wns.txt
report_tns > $out_dir/tns.txt

# Count cells, area and flops by module, then by unit and level
# Black boxes are counted apart, because their area is that of their own level.
set flops [lmap pair $::env(SCAN_MAP) {lindex [split $pair :] 0}]
set boxes [optional_env BLACKBOXES]
set channel [open $out_dir/cells.txt]
set module ""
set own [dict create]
set children [dict create]
set box_places {}
set stray_flops {}
foreach line [split [read $channel] \n] {
  if {[regexp {^=== (.+) ===$} $line -> name]} {
    set module [expr {$name eq "design hierarchy" ? "" : $name}]
    if {$module ne ""} {
      dict set own $module [list 0 0.0 0]
      dict set children $module {}
    }
  } elseif {$module ne "" && [regexp {^\s+(\d+)\s+([0-9.]+)\s+(\S+)$} $line -> count area cell]} {
    lassign [dict get $own $module] cells total_area registers
    if {$cell in $boxes} {
      lappend box_places $module $cell $count
    } elseif {$cell ne "cells"} {
      set is_flop [expr {[lsearch -exact $flops $cell] >= 0}]
      if {!$is_flop && [regexp {^(DFF|SDF|DHL|DLL)} $cell]} {
        lappend stray_flops $cell
      }
      dict set own $module [list [expr {$cells + $count}] [expr {$total_area + $area}] \
        [expr {$registers + ($is_flop ? $count : 0)}]]
    }
  } elseif {$module ne "" && [regexp {^\s+(\d+)\s+-\s+(\S+)$} $line -> count child] && $child ni {ports port submodules}} {
    dict lappend children $module $child $count
  }
}
close $channel
if {[llength $stray_flops]} {
  puts "ERROR: flops without a scan twin: [lsort -unique $stray_flops]"
  exit 1
}

proc rolled_up {module} {
  lassign [dict get $::own $module] cells area registers
  foreach {child count} [dict get $::children $module] {
    lassign [rolled_up $child] child_cells child_area child_registers
    set cells [expr {$cells + $count * $child_cells}]
    set area [expr {$area + $count * $child_area}]
    set registers [expr {$registers + $count * $child_registers}]
  }
  return [list $cells $area $registers]
}

proc instances_of {module root} {
  if {$module eq $root} {
    return 1
  }
  set total 0
  dict for {parent list} $::children {
    foreach {child count} $list {
      if {$child eq $module} {
        incr total [expr {$count * [instances_of $parent $root]}]
      }
    }
  }
  return $total
}

# Count each unit's own cells, without the units below it, and join the variants of a module
set units [dict create]
foreach module [dict keys $own] {
  if {$module eq $design} {
    continue
  }
  set count [instances_of $module $design]
  lassign [dict get $own $module] cells area registers
  set unit [regsub {(__[0-9a-f]+)?(\$v?\d+)?$} $module ""]
  if {![dict exists $units $unit]} {
    dict set units $unit [list 0 0 0.0 0]
  }
  lassign [dict get $units $unit] old_count old_cells old_area old_registers
  dict set units $unit [list [expr {$old_count + $count}] [expr {$old_cells + $count * $cells}] \
    [expr {$old_area + $count * $area}] [expr {$old_registers + $count * $registers}]]
}
set box_count [dict create]
foreach {module box count} $box_places {
  dict incr box_count $box [expr {$count * [instances_of $module $design]}]
}
set channel [open $out_dir/units.tsv w]
puts $channel "module\tinstances\tcells\tarea_um2\tflops"
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] count cells area registers
  puts $channel [format "%s\t%d\t%d\t%.3f\t%d" $unit $count $cells $area $registers]
}
lassign [dict get $own $design] cells area registers
puts $channel [format "%s (own logic)\t1\t%d\t%.3f\t%d" $design $cells $area $registers]
lassign [rolled_up $design] cells area registers
puts $channel [format "%s (level)\t1\t%d\t%.3f\t%d" $design $cells $area $registers]
dict for {box count} $box_count {
  puts $channel [format "%s (black box)\t%d\t-\t-\t-" $box $count]
}
close $channel
set beside [join [lmap {box count} $box_count {format "%d %s" $count $box}] ", "]
step "level $design: $cells cells, $registers flops, [format %.1f $area] um2[expr {$beside eq "" ? "" : ", beside $beside"}]"
step "wrote $out_dir/netlist.v, units.tsv, results.txt, timing.txt"
