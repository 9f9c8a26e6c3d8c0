# Timed run of the routed tile
#
# The tile testbench runs on the routed tile's netlist with the delays of its cells and extracted
# wires: at SS with the late delays and at FF with the early ones, each derated as the constraints
# derate it, with the kit models' timing checks on. flow/sdf.tcl writes the delays and places the
# bench's pins at the port budgets (tests/tile/tc_tile_timed.sv). The run fails unless the delays
# reach every cell, no timing check fails, and the bench passes.
#
# It reads the routed tile and its views as they stand, and fails on any that is missing, so that it
# never starts a layout run.

TIMED_TILE      := $(CHECK_TILE)
TIMED_DB        ?= build/$(TIMED_TILE)/final.odb
TIMED_NETLIST   ?= build/$(TIMED_TILE)/final.v
TIMED_SDC       := constraints/tc_tile_func.sdc
TIMED_SPEF_ss   ?= $(TILE_VIEWS)/tc_tile_ss.spef
TIMED_SPEF_ff   ?= $(TILE_VIEWS)/tc_tile_ff.spef
TIMED_LIBS_ss   := $(LIBS_SS_LVT)
TIMED_LIBS_ff   := $(LIBS_FF_LVT)
TIMED_DELAY_ss  := max
TIMED_DELAY_ff  := min
TIMED_CORNERS   := ss ff
TIMED_ROOT      := $(CHECK_ROOT)/timed
TIMED_SEED      ?= 1
TIMED_CYCLES    ?= 20000
TIMED_PERIOD_PS ?= 1111
TIMED_SCOPE     := tc_tile_tb.dut.u_routed
TIMED_BENCH     := model/tc_model_pkg.sv tests/tile/tc_tile_timed.sv tests/tile/tc_tile_tb.sv
TIMED_SCRIPTS   := flow/sdf.tcl $(TIMED_BENCH) $(TIMED_SDC) constraints/tc_tile_common.sdc

# The bad case: the same run at SS with the clock at 800 ps, shorter than the tile's slowest paths
TIMED_BAD          := tests/cases/timed_bad
TIMED_BAD_PERIOD_PS := 800
TIMED_BAD_CYCLES   := 3000

timed_present = for file in $(TIMED_DB) $(TIMED_NETLIST) $(TIMED_SPEF_ss) $(TIMED_SPEF_ff); do \
  [ -s $$file ] || { echo "FAIL: $$file is missing or empty"; exit 1; }; \
done

# One corner: $(call timed_run,CORNER,FOLDER,PERIOD_PS,CYCLES)
# The delays and budgets, the netlist with its module renamed, then the bench.
define timed_run
mkdir -p $(2); \
echo "timed run $(1): $(TIMED_NETLIST), $(TIMED_DELAY_$(1)) delays of $(TIMED_SPEF_$(1)), clock $(3) ps, $(4) cycles, seed $(TIMED_SEED)"; \
LIB_FILES="$(TIMED_LIBS_$(1))" DB=$(TIMED_DB) SDC=$(TIMED_SDC) SPEF=$(TIMED_SPEF_$(1)) CORNER=$(1) \
  DELAY=$(TIMED_DELAY_$(1)) SDF=$(2)/tc_tile.sdf BUDGET=$(2)/tc_tile_budget_pkg.sv PERIOD_PS=$(3) \
  $(call run_pnr,flow/sdf.tcl) > $(2)/sdf.log 2>&1 \
  || { tail -20 $(2)/sdf.log; echo "FAIL: timed run $(1): no delays, log in $(2)/sdf.log"; exit 1; }; \
grep -F 'wrote $(2)/tc_tile_budget_pkg.sv' $(2)/sdf.log; \
sed 's/^module $(TIMED_TILE) (/module $(TIMED_TILE)_routed (/' $(TIMED_NETLIST) > $(2)/$(TIMED_TILE)_routed.v; \
[ "$$(grep -c '^module ' $(2)/$(TIMED_TILE)_routed.v)" = 1 ] && grep -q '^module $(TIMED_TILE)_routed (' $(2)/$(TIMED_TILE)_routed.v \
  || { echo "FAIL: timed run $(1): $(TIMED_NETLIST) is not one module $(TIMED_TILE)"; exit 1; }; \
half=$$(sed -nE 's/^ *localparam real HalfPeriodPs = ([0-9.]+);$$/\1/p' $(2)/tc_tile_budget_pkg.sv); \
[ -n "$$half" ] || { echo "FAIL: timed run $(1): no half period in $(2)/tc_tile_budget_pkg.sv"; exit 1; }; \
( timeout $(NETLIST_TIMEOUT_S) $(call run_sim,tc_tile_tb,$(SIM_TIMED_OPTIONS) $(call sim_top_parameter,HalfPeriod,$$half) \
    $(call sim_sdf,$(TIMED_DELAY_$(1)),$(TIMED_SCOPE),$(2)/tc_tile.sdf) $(call sim_tchk_report,$(2)/timing_checks.txt) \
    $$(cat $(KIT_MODEL_LIST)) \
    $(2)/$(TIMED_TILE)_routed.v $(2)/tc_tile_budget_pkg.sv $(TIMED_BENCH) +seed=$(TIMED_SEED) +cycles=$(4)) ) \
  > $(2)/sim.log 2>&1 && status=0 || status=$$?; \
$(call timed_judge,$(1),$(2)/sim.log)
endef

# Judge one corner's log; every failed condition is printed
define timed_judge
failed=0; \
{ grep -E '$(SIM_TCHK_LINE)|results checked|[0-9]+ passed, [0-9]+ failed|^timed tile:' $(2) | sort -u || true; }; \
if [ $$status -ne 0 ]; then echo "FAIL: timed run $(1): the simulator ended with $$status"; failed=1; fi; \
grep -qE '$(SIM_SDF_COMPLETE)' $(2) || { echo "FAIL: timed run $(1): the delays did not reach every cell and wire"; failed=1; }; \
grep -qE '$(SIM_TCHK_LINE)' $(2) || { echo "FAIL: timed run $(1): no report of the timing checks"; failed=1; }; \
if grep -qE '$(SIM_TCHK_LINE)' $(2) && ! grep -qE '$(SIM_TCHK_CLEAN)' $(2); then \
  echo "FAIL: timed run $(1): timing checks failed"; failed=1; fi; \
grep -qE '^[1-9][0-9]* passed, 0 failed$$' $(2) || { echo "FAIL: timed run $(1): the bench did not pass"; failed=1; }; \
grep -qE '^timed tile: [1-9][0-9]* core_clk periods' $(2) || { echo "FAIL: timed run $(1): the clock did not run"; failed=1; }; \
if grep -qE '$(SIM_ERROR_LINE)' $(2); then echo "FAIL: timed run $(1): $$(grep -cE '$(SIM_ERROR_LINE)' $(2)) errors in $(2)"; failed=1; fi; \
[ $$failed -eq 0 ] && echo "PASS: timed run $(1) of the routed tile"
endef

.PHONY: tile-timed tile-timed-bad

# Both corners, each run to its end even where the other fails
tile-timed: $(TIMED_SCRIPTS) $(KIT_MODEL_LIST)
	@$(timed_present)
	@$(views_fresh)
	@mkdir -p $(TIMED_ROOT)
	@failed=0; \
	$(foreach corner,$(TIMED_CORNERS),start=$$(date +%s); \
	  ( $(call timed_run,$(corner),$(TIMED_ROOT)/$(corner),$(TIMED_PERIOD_PS),$(TIMED_CYCLES)) ) 2>&1 \
	  | tee $(TIMED_ROOT)/$(corner).log || failed=1; \
	  echo "timed run $(corner) took $$(( $$(date +%s) - start )) s, log in $(TIMED_ROOT)/$(corner).log";) \
	exit $$failed

# The bad case must fail for every reason of its expected.txt
tile-timed-bad: $(TIMED_SCRIPTS) $(KIT_MODEL_LIST) $(TIMED_BAD)/expected.txt
	@$(timed_present)
	@$(views_fresh)
	@$(call check_rejects,timed_bad, \
	  $(call timed_run,ss,$(CHECK_CASES)/timed_bad,$(TIMED_BAD_PERIOD_PS),$(TIMED_BAD_CYCLES)), \
	  $(TIMED_BAD)/expected.txt)
