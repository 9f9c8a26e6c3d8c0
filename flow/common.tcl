# Layout procedures for every stage

set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
source $::env(SETTINGS)
source [file join [file dirname [info script]] nets.tcl]
set_thread_count $::env(THREADS)

proc step {text} {
  puts "\[$::design [clock format [clock seconds] -format %H:%M:%S]\] $text"
}

proc fail {text} {
  puts "ERROR: $text"
  exit 1
}

proc read_libraries {} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

# Read the constraints, failing on any name that matches nothing
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::env(SDC_FILE)
  set text [utl::teeStringEnd]
  set missing [regexp -all -inline -line {^.*not found.*$} $text]
  if {[llength $missing]} {
    fail "the constraints name [llength $missing] objects that the design lacks:\n[join $missing \n]"
  }
  source $::env(WIRE_RC_TCL)
  set_dont_use $::env(DONT_USE_CELLS)
}

proc load_stage {stage} {
  step "load $stage"
  read_libraries
  read_db $::build_dir/$stage.odb
  read_constraints
}

proc save_stage {stage} {
  write_db $::build_dir/$stage.odb
  step "saved $::build_dir/$stage.odb"
}

proc dbu {} {
  return [[ord::get_db_tech] getDbUnitsPerMicron]
}

proc um {value} {
  return [expr {double($value) / [dbu]}]
}

# Read the kit, the views of hardened blocks and the netlist
proc read_design {} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_libraries
  read_verilog $::env(NETLIST)
  link_design $::design
  read_constraints
  check_endpoints
}

# Count the flops and the area that the scan swap will add to them
proc scan_growth {} {
  set db [ord::get_db]
  set twin_of [dict create]
  foreach pair $::env(SCAN_MAP) {
    dict set twin_of {*}[split $pair :]
  }
  set flops 0
  set growth 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[dict exists $twin_of [$master getName]]} {
      set twin [$db findMaster [dict get $twin_of [$master getName]]]
      set growth [expr {$growth + double([$twin getWidth]) * [$twin getHeight] \
        - double([$master getWidth]) * [$master getHeight]}]
      incr flops
    }
  }
  return [list $flops [expr {$growth / [dbu] / [dbu]}]]
}

# Fail on a timing endpoint that no constraint reaches
# The timer lists an endpoint reached only from an input without a delay as unconstrained, even where a
# set_max_delay times it (core_rst_n into its synchronizer). Such an endpoint is kept when it has a finite
# slack, and reported.
proc check_endpoints {} {
  utl::teeStringBegin
  check_setup -unconstrained_endpoints -verbose
  set text [utl::teeStringEnd]
  set open {}
  set bounded {}
  foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
      continue
    }
    set object [get_pins -quiet $name]
    if {![llength $object]} {
      set object [get_ports -quiet $name]
    }
    if {[llength $object] && [get_property $object slack_max] < 1e29} {
      lappend bounded $name
    } else {
      lappend open $name
    }
  }
  if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $text -> count] \
      && $count != [llength $open] + [llength $bounded]} {
    fail "the timer lists $count unconstrained endpoints, of which [expr {[llength $open] + [llength $bounded]}] were read"
  }
  foreach name $bounded {
    step "check: $name is timed only by a path delay"
  }
  if {[llength $open]} {
    fail "[llength $open] unconstrained endpoints, such as [lrange $open 0 9]"
  }
  step "check: every endpoint is constrained"
}

# Fail on a supply pin that is on no net
proc check_supply_pins {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    fail "[llength $open] supply pins on no net, such as [lrange $open 0 9]"
  }
  step "check: every supply pin is connected"
}

# Fail on a macro that is unplaced, off the grid, outside the core or on another
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "macro $name is not fixed in place"
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {$x0 % $grid || $y0 % $grid} {
      fail "macro $name is off the manufacturing grid"
    }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    foreach {other ox0 oy0 ox1 oy1} $boxes {
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        fail "macros $name and $other overlap"
      }
    }
    lappend boxes $name $x0 $y0 $x1 $y1
  }
  step "check: [expr {[llength $boxes] / 5}] macros legal"
}

# Fail on a placement guide without members, or, once placed, with a member outside its box
proc check_guides {{placed 0}} {
  set regions [[ord::get_db_block] getRegions]
  if {![llength $regions]} {
    return
  }
  foreach region $regions {
    set box [lindex [$region getBoundaries] 0]
    set members 0
    set outside {}
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        incr members
        set cell [$inst getBBox]
        if {$placed && ([$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax] \
            || [$cell yMin] < [$box yMin] || [$cell yMax] > [$box yMax])} {
          lappend outside [$inst getName]
        }
      }
    }
    if {!$members} {
      fail "placement guide [$region getName] has no cells"
    }
    if {[llength $outside]} {
      fail "[llength $outside] cells of guide [$region getName] lie outside it, such as [lrange $outside 0 4]"
    }
  }
  step "check: [llength $regions] placement guides hold their cells"
}

# Area of the logic cells, leaving out taps, end caps and fill
proc logic_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return [expr {$area / [dbu] / [dbu]}]
}

proc core_area {} {
  set core [[ord::get_db_block] getCoreArea]
  return [expr {double([$core dx]) * [$core dy] / [dbu] / [dbu]}]
}

proc row_area {} {
  set area 0.0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set area [expr {$area + double([$box dx]) * [$box dy]}]
  }
  return [expr {$area / [dbu] / [dbu]}]
}

# Write the utilization of the rows, which leave out the tiles and their halos
proc report_stage {stage} {
  set logic [logic_area]
  set rows [row_area]
  set channel [open $::report_dir/$stage.txt w]
  puts $channel [format "logic_area_um2 %.2f" $logic]
  puts $channel [format "row_area_um2 %.2f" $rows]
  puts $channel [format "core_area_um2 %.2f" [core_area]]
  puts $channel [format "utilization %.4f" [expr {$logic / $rows}]]
  close $channel
  step [format "utilization %.1f%% of the rows (%.1f of %.1f um2)" [expr {100 * $logic / $rows}] $logic $rows]
}
