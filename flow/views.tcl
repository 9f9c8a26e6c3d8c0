# Block views for the level above

proc step {text} {
  puts "\[$::env(VIEW_NAME) views [clock format [clock seconds] -format %H:%M:%S]\] $text"
}

set name $::env(VIEW_NAME)
set view_dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
file mkdir $view_dir
set_thread_count $::env(THREADS)

# Give each pin the obstructions that are its own metal
# Kept as drawn near the edge, every shape on a pin's layer is also written as an obstruction: the
# pin's own shape, and the tile's wire that leaves it inward. A top wire that ends on the pin then
# reads as an end-of-line keep-out fault against the tile, although the metal ahead of it is the
# pin's net. Shapes that touch a pin's metal on its layer are that net's, so they move into the pin's
# port, as far as they reach. The large shapes that close each layer beyond the edge strip stay
# obstructions, as does every shape that touches no pin.
proc rect_touches {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set x_overlap [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
  set y_overlap [expr {min($ay2, $by2) - max($ay1, $by1)}]
  expr {($x_overlap > 0 && $y_overlap >= 0) || ($y_overlap > 0 && $x_overlap >= 0)}
}

proc move_pin_metal {in out max_area} {
  set lines [split [read [set f [open $in]]] "\n"]
  close $f

  # Pins' shapes by layer, and each obstruction rectangle
  set section ""
  set pin ""
  set layer ""
  set port_end [dict create]
  set pin_rects [dict create]
  set obstructions {}
  set index 0
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      PIN { set section pin; set pin [lindex $words 1] }
      OBS { set section obs }
      LAYER { set layer [lindex $words 1] }
      END {
        if {$section eq "pin" && [llength $words] == 1} { dict set port_end $pin $index }
      }
      RECT {
        if {[llength $words] != 6 || [lindex $words 5] ne ";"} {
          error "unread rectangle in $in: $line"
        }
        set rect [lrange $words 1 4]
        if {$section eq "pin"} {
          dict lappend pin_rects $layer [list $pin $rect]
        } elseif {$section eq "obs"} {
          lappend obstructions [list $index $layer $rect]
        }
      }
    }
    incr index
  }

  # Grow each pin through the obstructions that touch its metal
  set moved [dict create]
  set added [dict create]
  set grown 1
  while {$grown} {
    set grown 0
    foreach obstruction $obstructions {
      lassign $obstruction index layer rect
      if {[dict exists $moved $index] || ![dict exists $pin_rects $layer]} { continue }
      lassign $rect x1 y1 x2 y2
      if {($x2 - $x1) * ($y2 - $y1) > $max_area} { continue }
      foreach entry [dict get $pin_rects $layer] {
        lassign $entry pin pin_rect
        if {[rect_touches $rect $pin_rect]} {
          dict set moved $index $pin
          dict lappend pin_rects $layer [list $pin $rect]
          if {$rect ne $pin_rect} { dict lappend added $pin [list $layer $rect] }
          set grown 1
          break
        }
      }
    }
  }
  if {[dict size $moved] == 0} {
    error "no obstruction touches a pin in $in; the abstract's form has changed"
  }

  # Write the abstract with the moved shapes in their pins' ports
  set ends [dict create]
  dict for {pin index} $port_end { dict set ends $index $pin }
  set kept {}
  set index 0
  foreach line $lines {
    if {[dict exists $ends $index] && [dict exists $added [set pin [dict get $ends $index]]]} {
      foreach shape [lsort -unique [dict get $added $pin]] {
        lassign $shape layer rect
        lappend kept "      LAYER $layer ;" "        RECT  $rect ;"
      }
    }
    if {![dict exists $moved $index]} { lappend kept $line }
    incr index
  }
  set f [open $out w]
  puts -nonewline $f [join $kept "\n"]
  close $f
  step "moved [dict size $moved] obstruction shapes into [dict size $added] pins' ports"
}

# Read the routed block at one corner
# Each corner gets a session of its own, because with several corners loaded the fast view takes the
# slow clock-to-output. Hardened blocks inside come with their own view at the same corner.
step "corner $corner from $::env(VIEW_DB)"
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# Write one mode's constraints as the routed block reads them
# These keep the port drivers and loads, and source no other file.
if {$corner eq "sdc"} {
  set mode $::env(VIEW_MODE)
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  write_sdc -no_timestamp $view_dir/${name}_$mode.sdc
  step "wrote $view_dir/${name}_$mode.sdc"
  exit
}

# Read the constraints without input drivers, behind the built tree
# The timing model would count the clock port's driving cell into every arc. The port budgets count
# from the tree's mean arrival, and the tree's insertion delay goes into the arcs.
set ::skip_driving_cells 1
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set view ${name}_$corner

# Hold the scan flops' SE pins in shift mode, and leave the clock gates' SE free
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, and a view written that way
# loses the scan arcs of the flops behind the gate. Every flop SE pin must read 1 from scan_en before
# the hold moves to the pins. The gates' SE checks are switched off, because the tester holds scan_en
# still while shifting.
if {[info exists ::env(VIEW_MODE)] && $::env(VIEW_MODE) eq "shift"} {
  set view ${name}_${corner}_shift
  set flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
  set scan_enables [get_pins -of_objects $flops -filter "lib_pin_name == SE"]
  set held [lmap pin $scan_enables { expr {[sta::pin_sim_logic_value $pin] eq "1"} }]
  if {0 in $held || [llength $scan_enables] != [llength $flops]} {
    error "[llength [lsearch -all $held 0]] of [llength $flops] scan flops' SE pins do not read 1 in shift mode"
  }
  set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $scan_enables
  if {[llength $gates]} {
    set_disable_timing -from CLK -to SE $gates
  }
  step "shift mode: SE held at 1 on [llength $flops] flops, left free on [llength $gates] clock gates"
}

# Stop if a register's clock pin sees no rising clock edge
# A gate that passes only the falling edge still counts as a clock for is_clock and all_registers,
# so the arrivals are read instead.
set registers [all_registers -edge_triggered -clock_pins]
set unclocked {}
foreach pin $registers {
  with_output_to_variable arrival [list report_arrival $pin]
  if {![regexp {\(\S+ \^\) r -?[0-9.]+:} $arrival]} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  error "[llength $unclocked] of [llength $registers] register clock pins see no rising clock edge, such as [lindex $unclocked 0]"
}
step "all [llength $registers] register clock pins see a rising clock edge"

# Extract the wires
# The timer takes the extraction through a SPEF file. The shift view reads the one that the
# functional view of its corner wrote.
if {$view eq "${name}_$corner"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $view_dir/${name}_$corner.spef
}
read_spef $view_dir/${name}_$corner.spef
report_clock_latency -digits 1

# Write the timing view
write_timing_model -library_name $view -cell_name $name $view_dir/$view.lib
step "wrote $view_dir/$view.lib"

# Write the abstract once, with the slow corner
# Shapes within 2 um of the edge are kept as drawn and the rest of each busy layer is closed. Merged
# shapes would cover the metal beside the pins, where the level above then reads its vias onto the
# pins as shorts.
if {$view eq "${name}_ss"} {
  write_abstract_lef -bloat_factor 0 -edge_detail 2.0 $view_dir/$name.lef.raw
  move_pin_metal $view_dir/$name.lef.raw $view_dir/$name.lef 1.0
  file delete $view_dir/$name.lef.raw
  step "wrote $view_dir/$name.lef"
}
