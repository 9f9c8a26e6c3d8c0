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
