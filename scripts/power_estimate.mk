# Power estimate of a placed or routed level at the workload's activity

# The workload runs with the level's netlist of POWER_STAGE, and the activity of u_tile_0_0, or of the
# whole top, is dumped. The tile's netlist runs in all sixteen places under the top's RTL, and the top's
# netlist runs with the tiles' RTL. The timer then reads the activity onto the database of that stage,
# with wires estimated from placement or global routing (POWER_WIRES=global_routing) or extracted
# beside a routed database (POWER_WIRES=extracted), at the typical corner. The top's figure holds its
# own cells alone. This is an estimate to compare layouts with one another; sign-off's power check
# gives the figures that count.
POWER_STAGE     ?= place
POWER_DB        ?= $(BUILD)/$(POWER_STAGE).odb
POWER_NETLIST   ?= $(BUILD)/$(POWER_STAGE).v
POWER_DIR       ?= build/power_estimate/$(DESIGN)_$(POWER_STAGE)
POWER_WIRES     ?= placement
POWER_PERIOD_NS := 1.111
ifeq ($(DESIGN),$(CHECK_TILE))
POWER_RTL       := tests/tile/ICGx1_ASAP7_75t_L.sv $(filter-out rtl/tc_tile.sv,$(siegenite_tc_RTL))
POWER_SCOPE     := siegenite_tc_tb/dut/u_tile_0_0
POWER_DEFINES   :=
POWER_LIBS      := $(LIBS_TT_LVT)
else
POWER_RTL       := $(filter-out rtl/siegenite_tc.sv,$(TOP_RTL_ALL))
POWER_SCOPE     := siegenite_tc_tb/dut
POWER_DEFINES   := -DPOWER_DUMP_TOP
POWER_LIBS      := $(LIBS_TT_LVT) $(TILE_LIB_TT)
endif

.PHONY: power-estimate
power-estimate: scripts/power_dump.sv scripts/power_estimate.tcl scripts/cell_models.py
	@echo "power-estimate: $(POWER_NETLIST) at the workload, wires from $(POWER_WIRES), in $(POWER_DIR)"
	@$(call netlist_present,$(POWER_DB) $(POWER_NETLIST))
	@mkdir -p $(POWER_DIR)
	@$(PYTHON) scripts/cell_models.py $(addprefix --lib ,$(LIBERTY_FOR_MODELS)) --netlist $(POWER_NETLIST) \
	  $(if $(filter $(CHECK_TILE),$(DESIGN)),,--blackbox $(CHECK_TILE)) -o $(POWER_DIR)/cells.sv
	@plusargs=$$(grep -m1 -E -- '^\+test=workload( |$$)' $(NETLIST_RUNS)) \
	  || { echo "FAIL: $(NETLIST_RUNS) has no workload run"; exit 1; }; \
	$(call check_timed,$(POWER_DIR)/workload.log, \
	  $(call run_sim,$(NETLIST_TB_TOP),$(SIM_NETLIST_OPTIONS) $(POWER_DEFINES) $(NETLIST_PACKAGE) $(POWER_RTL) \
	  $(POWER_NETLIST) $(POWER_DIR)/cells.sv $(NETLIST_BENCH) scripts/power_dump.sv $$plusargs \
	  +period_ns=$(POWER_PERIOD_NS) +power_vcd=$(POWER_DIR)/activity.vcd))
	@grep -qxF 'BENCH PASS' $(POWER_DIR)/workload.log || { echo "FAIL: power-estimate: the workload did not pass"; exit 1; }
	@$(call check_timed,$(POWER_DIR)/power.log, \
	  POWER_DB=$(POWER_DB) POWER_VCD=$(POWER_DIR)/activity.vcd POWER_SCOPE=$(POWER_SCOPE) POWER_SDC=$(SDC_FILE) \
	  POWER_WIRES=$(POWER_WIRES) POWER_REPORT=$(POWER_DIR)/power.txt POWER_LIBS="$(POWER_LIBS)" \
	  $(call run_pnr,scripts/power_estimate.tcl))
	@test -s $(POWER_DIR)/power.txt || { echo "FAIL: power-estimate: no report"; exit 1; }
	@cat $(POWER_DIR)/power.txt
