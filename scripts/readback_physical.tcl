# Abstract read back and placed in a die

set level $::env(READBACK_LEVEL)
set step "physical $level"
set failures 0
lassign $::env(READBACK_OUTLINE) outline_width outline_height

proc fail {text} {
  puts "FAIL: $::step: $text"
  incr ::failures
}

proc finish {} {
  if {$::failures} {
    puts "FAIL: $::step: $::failures of its checks failed"
    exit 1
  }
  puts "PASS: $::step: abstract read and placed"
  exit 0
}

# Read the technology, the kit's cells and the abstract
foreach lef [list $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEF)] {
  if {[catch {read_lef $lef} message]} {
    fail "$lef: $message"
  }
}
foreach lib $::env(MACRO_LIB) {
  if {[catch {read_liberty $lib} message]} {
    fail "$lib: $message"
  }
}
set db [ord::get_db]
set master [$db findMaster $level]
if {$master eq "NULL"} {
  fail "no macro $level in $::env(MACRO_LEF)"
  finish
}

# Compare the size with the outline
set dbu [[$db getTech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
puts "$step: $level is [$master getType], [format %.3f $width] x [format %.3f $height] um"
if {abs($width - $outline_width) > 0.0005 || abs($height - $outline_height) > 0.0005} {
  fail "size [format %.3f $width] x [format %.3f $height] um differs from the outline $outline_width x $outline_height um"
}

# Check that each pin has shapes inside the outline
set signal_pins 0
set supply_pins 0
set layers [dict create signal {} supply {}]
foreach mterm [$master getMTerms] {
  set kind [expr {[$mterm getSigType] in {POWER GROUND} ? "supply" : "signal"}]
  incr ${kind}_pins
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr shapes
      dict with layers {
        dict incr $kind [[$box getTechLayer] getName]
      }
      if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > [$master getWidth] || [$box yMax] > [$master getHeight]} {
        fail "pin [$mterm getName] has a shape outside the outline"
      }
    }
  }
  if {$shapes == 0} {
    fail "pin [$mterm getName] has no shape"
  }
}
puts "$step: $signal_pins signal pins, shapes by layer: [dict get $layers signal]"
puts "$step: $supply_pins supply pins, shapes by layer: [dict get $layers supply]"
puts "$step: [llength [$master getObstructions]] obstruction shapes"

# Link the wrapper and place the macro in a die with a margin
set margin 10.0
if {[catch {read_verilog $::env(WRAPPER)} message] || [catch {link_design ${level}_chip} message]} {
  fail "wrapper: $message"
  finish
}
initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
place_inst -name u_macro -origin [list $margin $margin] -orientation R0 -status FIRM
set inst [[$db getChip] getBlock]
set inst [$inst findInst u_macro]
set box [$inst getBBox]
set placed [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
  [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
puts "$step: u_macro placed at $placed"
if {abs([lindex $placed 2] - [lindex $placed 0] - $outline_width) > 0.0005
    || abs([lindex $placed 3] - [lindex $placed 1] - $outline_height) > 0.0005} {
  fail "the placed macro spans $placed, not the outline"
}

# Check that every signal pin of the placed macro meets a net of the wrapper
set unconnected {}
foreach iterm [$inst getITerms] {
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$iterm getNet] eq "NULL"} {
    lappend unconnected [[$iterm getMTerm] getName]
  }
}
if {[llength $unconnected]} {
  fail "[llength $unconnected] pins meet no net of the wrapper: [lrange $unconnected 0 9]"
}
puts "$step: [expr {$signal_pins - [llength $unconnected]}] of $signal_pins pins connected in ${level}_chip"
finish
