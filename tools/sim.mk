# Simulator runs

# Compile and run a testbench in four states, from an unknown start: $(call run_sim,TOP,FILES)
run_sim = $(SIM) sim --top $(1) --threads $(THREADS) $(2)

# Lint a testbench with Verilator's warnings, every one fatal: $(call run_lint,TOP,FILES)
SIM_LINT_WAIVERS := tools/lint_waivers.vlt
run_lint = $(SIM) verilate --lint-only --timing -Wall $(SIM_LINT_WAIVERS) --top-module $(1) $(2)

# Netlists with the kit's cell models run without their timing paths and checks
SIM_NETLIST_OPTIONS := -nospecify

# Start of the simulator's report of an $error, a failed assertion or a $fatal
SIM_ERROR_LINE := ^(ERROR|FATAL):

# Timed netlist runs
# Time in ps, the delays of an SDF file at its min or max values, the wires to the annotated scope's
# own ports included, and each timing check that a kit model holds turns its flop's output unknown
# when it fails.
SIM_TIMED_OPTIONS := --timescale 1ps/1fs -tchk_xgen -sdf_port_wires
# $(call sim_sdf,min|max,SCOPE,FILE), $(call sim_top_parameter,NAME,VALUE), and a file for every failed check
sim_sdf           = -sdf $(1):$(2)=$(3)
sim_tchk_report   = -tchk_report $(1)
sim_top_parameter = -G $(1)=$(2)

# The simulator's report of the annotation, which must hold every cell, no parse error, no unresolved
# wire and no skipped construct, and of the timing checks, which must hold no violation
SIM_SDF_COMPLETE := ^\[sdf\] .*: cells ([0-9]+)/\1 matched \(0 not found, 0 CELLTYPE mismatch\); IOPATH ([0-9]+) \(\2 applied\); INTERCONNECT/PORT ([0-9]+) \(\3 applied, 0 unresolved\); TIMINGCHECK ([0-9]+) \(\4 applied\);.* skipped constructs 0; parse errors 0;
SIM_TCHK_LINE    := ^\[tchk\] timing checks
SIM_TCHK_CLEAN   := ^\[tchk\] timing checks .*: 0 violation\(s\) on 0 instance\(s\)$$
