# Scan flop swap

source [file join [file dirname [info script]] common.tcl]
load_stage pdn
set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable
set enable_port [$block findBTerm $scan_enable]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  fail "no net on port $scan_enable"
}
set enable_net [$enable_port getNet]

# Swap every flop for its scan twin
# A master swap needs equal pin lists, which the scan flop lacks, so each flop is built anew under its own
# name and joins the old one's placement guide. Its scan input loops back to its own output until the
# chains are stitched, so that no input floats in between.
set twin_of [dict create]
foreach pair $::env(SCAN_MAP) {
  lassign [split $pair :] flop twin
  set twin_master [$db findMaster $twin]
  if {$twin_master eq "NULL"} {
    fail "scan flop $twin is not in the kit"
  }
  dict set twin_of $flop $twin_master
}
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $twin_of [$master getName]]} {
    continue
  }
  set name [$inst getName]
  $inst rename "${name}__plain"
  set scan [odb::dbInst_create $block [dict get $twin_of [$master getName]] $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      [$scan findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  [$scan findITerm $scan_enable_pin] connect $enable_net
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  [$scan findITerm $scan_data_pin] connect [[$scan findITerm $scan_output_pin] getNet]
  odb::dbInst_destroy $inst
  incr swapped
}
step "swapped $swapped flops for scan flops"
check_guides

# Join the new flops' supplies, then check
global_connect
check_supply_pins
check_macros
check_endpoints
report_stage scan_swap
save_stage scan_swap
