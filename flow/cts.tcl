# Clock tree

source [file join [file dirname [info script]] common.tcl]
load_stage place 1
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Buffer the ports
# Every switching port must meet a buffer, and the placement leaves them out, so they are added
# here, ahead of the repairs that time them.
buffer_ports -inputs -outputs
step "buffered the ports"

# Build the tree
# A level's clock script may change the clock network and build part of it first. It then lists
# the nets that the tree starts from, because the tree builder would otherwise start again from
# the ports.
set_wire_rc -clock -layer $cts_wire_layer
estimate_parasitics -placement
set tree_options [list -root_buf $cts_root_buffer -buf_list $cts_buffers -max_skew $cts_max_skew]
if {[info exists clock_tree_script]} {
  source $clock_tree_script
}
if {[info exists ::clock_tree_nets]} {
  lappend tree_options -clk_nets $::clock_tree_nets
}
clock_tree_synthesis {*}$tree_options
report_cts -out_file $report_dir/cts_tree.txt

# Give every gated branch a tree
# The tree builder can leave a small gated net with no buffer, which sign-off reads as a clock
# without a tree, so such a net gets one buffer after its gate.
set gates 0
foreach inst [$block getInsts] {
  if {![string match $clock_gate_cells [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set net [[$inst findITerm $clock_gate_output] getNet]
  lassign [downstream $net] sinks ports repeaters
  if {!$repeaters} {
    set label [regsub -all {[^A-Za-z0-9]+} $name _]
    insert_buffer -net [$net getName] -buffer_cell $cts_root_buffer -buffer_name ${label}_tree \
      -net_name ${label}_tree
    lassign [downstream $net] sinks ports repeaters
    step "gate $name had no tree, buffered"
  }
  step "gate $name drives [llength $sinks] clock pins through $repeaters buffers"
  incr gates
}
step "$gates clock gates, each with a tree"

# Time against the tree
# Port budgets count from the tree's mean arrival, so the constraints are read again once it stands.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $cts_wire_layer
estimate_parasitics -placement
report_timing_figures cts_built
save_stage cts_tree

# Repair slew, setup and hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold {*}[hold_options]
global_connect

# Legalize
detailed_placement -max_displacement $max_displacement
check_legal
check_supply_pins

# Check the scan enable tree
lassign [downstream [[$block findBTerm $scan_enable] getNet]] sinks ports repeaters
if {!$repeaters} {
  fail "$scan_enable reaches [llength $sinks] pins without a buffer tree"
}
step "scan enable reaches [llength $sinks] pins through $repeaters buffers"

# Report and save
estimate_parasitics -placement
report_stage cts
report_timing_figures cts
report_clock_skew -digits 1 > $report_dir/cts_skew.txt
save_stage cts
