# Simulator runs

# Compile and run a testbench in four states, from an unknown start: $(call run_sim,TOP,FILES)
run_sim = $(SIM) sim --top $(1) --threads $(THREADS) $(2)

# Netlists with the kit's cell models run without their timing paths and checks
SIM_NETLIST_OPTIONS := -nospecify
