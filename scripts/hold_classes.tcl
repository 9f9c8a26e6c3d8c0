# Hold paths and hold buffers by endpoint class

source [file join [file dirname [info script]] .. flow common.tcl]
set stage $::env(HOLD_STAGE)
set ::clock_tree_built 1
load_stage $stage 1
set block [ord::get_db_block]
estimate_parasitics -placement
if {[file exists $build_dir/$stage.spef]} {
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $build_dir/$stage.spef
  }
}

# Name the class of a register, macro pin or port
set classes {
  tile      {^u_tile_}
  l2        {^u_l2_pass\.}
  a_buffer  {^u_operand_bcast\.a_}
  b_buffer  {^u_operand_bcast\.b_}
  operand   {^u_operand_bcast\.}
  drain     {^u_result_drain\.}
  registers {^u_ahb_regs\.}
  sequencer {^u_sequencer\.}
  reset     {^u_reset_sync\.}
}
proc class_of {name} {
  foreach {class pattern} $::classes {
    if {[regexp $pattern $name]} {
      return $class
    }
  }
  if {[string first / $name] < 0 && [string first . $name] < 0} {
    return port
  }
  return other
}

# Follow buffers downstream or upstream to the registers, macro pins and ports beyond them
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[regexp {^(BUF|HB|INV)} $master] && ![string match ICG* $master]}]
}

proc sinks_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      foreach out [$inst getITerms] {
        if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
          lappend found {*}[sinks_of [$out getNet]]
        }
      }
    } else {
      lappend found [$inst getName]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found [$bterm getName]
  }
  return $found
}

proc source_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      foreach in [$inst getITerms] {
        if {[$in getIoType] eq "INPUT" && [$in getNet] ne "NULL" && [$in getSigType] ni {POWER GROUND}} {
          return [source_of [$in getNet]]
        }
      }
    }
    return [$inst getName]
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  return unknown
}

# Count the hold buffers by the class of what they launch from and feed
set buffers [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  set in_net NULL
  set out_net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm getIoType] eq "INPUT"} {
      set in_net [$iterm getNet]
    } elseif {[$iterm getIoType] eq "OUTPUT"} {
      set out_net [$iterm getNet]
    }
  }
  if {$in_net eq "NULL" || $out_net eq "NULL"} {
    continue
  }
  set from [class_of [source_of $in_net]]
  set sinks [lsort -unique [lmap sink [sinks_of $out_net] {class_of $sink}]]
  dict incr buffers "$from -> [join $sinks +]"
  incr total
}
step "$total hold buffers in $stage"

# Count the hold endpoints short of the margin at the fast corner, by class
set margin [expr {$::hold_margin * 1e-12}]
utl::teeStringBegin
report_checks -path_delay min -scenes ff -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $::hold_margin -format end
set text [utl::teeStringEnd]
set endpoints [dict create]
set worst [dict create]
foreach line [split $text \n] {
  if {![regexp {^(\S+)\s+(?:\(\S+\)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)} $line -> pin required arrival slack]} {
    continue
  }
  set class [class_of $pin]
  if {$class eq "port" && [string first / $pin] > 0} {
    set class other
  }
  dict incr endpoints $class
  if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 1]} {
    dict set worst $class [list $pin $slack]
  }
}

# Write the tables and the worst path of each class with its clock paths
set channel [open $report_dir/hold_classes_$stage.txt w]
puts $channel "hold buffers in $stage: $total"
puts $channel [format "%-40s %6s" "launch -> capture class" buffers]
foreach key [lsort [dict keys $buffers]] {
  puts $channel [format "%-40s %6d" $key [dict get $buffers $key]]
}
puts $channel "\nendpoints with FF hold slack under $::hold_margin ps in $stage"
puts $channel [format "%-12s %8s %12s  %s" class endpoints "worst (ps)" "worst endpoint"]
foreach class [lsort [dict keys $endpoints]] {
  lassign [dict get $worst $class] pin slack
  puts $channel [format "%-12s %8d %12.1f  %s" $class [dict get $endpoints $class] $slack $pin]
}
close $channel
foreach class [dict keys $worst] {
  set pin [lindex [dict get $worst $class] 0]
  report_checks -path_delay min -scenes ff -to $pin -format full_clock_expanded -digits 1 \
    > $report_dir/hold_path_${stage}_$class.txt
}
step "wrote $report_dir/hold_classes_$stage.txt"

# Estimate the power with the timer's default activity, for comparing layouts only
utl::teeStringBegin
report_power -corner ff
set text [utl::teeStringEnd]
if {[regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
  set channel [open $report_dir/hold_classes_$stage.txt a]
  puts $channel [format "\npower at FF, default activity: %.1f mW" [expr {$total * 1e3}]]
  close $channel
}
