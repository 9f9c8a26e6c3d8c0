# Net tracing

proc signal_pins {inst direction} {
  set pins {}
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] ni {POWER GROUND} && [$pin getNet] ne "NULL" && [$pin getIoType] eq $direction} {
      lappend pins $pin
    }
  }
  return $pins
}

# Give the output net of a buffer or inverter, or NULL for any other cell
proc repeater_output {inst} {
  set outputs [signal_pins $inst OUTPUT]
  if {[llength [signal_pins $inst INPUT]] == 1 && [llength $outputs] == 1} {
    return [[lindex $outputs 0] getNet]
  }
  return "NULL"
}

# Follow a net forwards through repeaters
# Returns the input pins of other cells and the output ports that it reaches, and the repeaters passed.
proc downstream {net} {
  set pins {}
  set ports {}
  set repeaters 0
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set next [repeater_output [$iterm getInst]]
      if {$next eq "NULL"} {
        lappend pins $iterm
      } else {
        incr repeaters
        lappend nets $next
      }
    }
  }
  return [list $pins $ports $repeaters]
}

# Follow a net backwards through repeaters, and through clock gates when tracing a clock, to its port
proc upstream_port {net {clock 0}} {
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set inputs [signal_pins $inst INPUT]
      if {$clock} {
        set clock_inputs {}
        foreach pin $inputs {
          if {[$pin getSigType] eq "CLOCK"} {
            lappend clock_inputs $pin
          }
        }
        if {[llength $clock_inputs] == 1} {
          set inputs $clock_inputs
        }
      }
      if {[llength $inputs] == 1 && [llength [signal_pins $inst OUTPUT]] == 1} {
        set next [[lindex $inputs 0] getNet]
      }
    }
    set net $next
  }
  return ""
}
