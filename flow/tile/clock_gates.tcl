# Tile clock gate sizes

# Size up the clock gates
# Behind an ICGx1 the gated accumulator entries came 14 to 18 ps after the ungated registers. The
# top's tree reads that spread from the tile's timing views and reached the tiles 45 ps later with it,
# so each gate is given the drive of its subtree before the tree is built.
set gate_master [[ord::get_db] findMaster $clock_gate_size]
if {$gate_master eq "NULL"} {
  fail "no cell $clock_gate_size for the clock gates"
}
set sized 0
foreach inst [$block getInsts] {
  if {[string match $clock_gate_cells [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr sized
  }
}
step "$sized clock gates sized to $clock_gate_size"

# Legalize the larger gates
detailed_placement -max_displacement $max_displacement
check_legal
