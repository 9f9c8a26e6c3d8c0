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

# The delays and budgets of one corner into a folder: $(call timed_sdf,CORNER,FOLDER,PERIOD_PS)
define timed_sdf
mkdir -p $(2); \
LIB_FILES="$(TIMED_LIBS_$(1))" DB=$(TIMED_DB) SDC=$(TIMED_SDC) SPEF=$(TIMED_SPEF_$(1)) CORNER=$(1) \
  DELAY=$(TIMED_DELAY_$(1)) SDF=$(2)/tc_tile.sdf BUDGET=$(2)/tc_tile_budget_pkg.sv PERIOD_PS=$(3) \
  $(call run_pnr,flow/sdf.tcl) > $(2)/sdf.log 2>&1 \
  || { tail -20 $(2)/sdf.log; echo "FAIL: timed run $(1): no delays, log in $(2)/sdf.log"; exit 1; }; \
grep -F 'wrote $(2)/tc_tile_budget_pkg.sv' $(2)/sdf.log
endef

# One corner: $(call timed_run,CORNER,FOLDER,PERIOD_PS,CYCLES)
# The delays and budgets, the netlist with its module renamed, then the bench.
define timed_run
echo "timed run $(1): $(TIMED_NETLIST), $(TIMED_DELAY_$(1)) delays of $(TIMED_SPEF_$(1)), clock $(3) ps, $(4) cycles, seed $(TIMED_SEED)"; \
$(call timed_sdf,$(1),$(2),$(3)); \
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
failed=0; \
{ grep -E '$(SIM_TCHK_LINE)|results checked|[0-9]+ passed, [0-9]+ failed|^timed tile:' $(2)/sim.log | sort -u || true; }; \
$(call timed_judge,timed run $(1),$(2)/sim.log); \
grep -qE '^[1-9][0-9]* passed, 0 failed$$' $(2)/sim.log || { echo "FAIL: timed run $(1): the bench did not pass"; failed=1; }; \
grep -qE '^timed tile: [1-9][0-9]* core_clk periods' $(2)/sim.log || { echo "FAIL: timed run $(1): the clock did not run"; failed=1; }; \
[ $$failed -eq 0 ] && echo "PASS: timed run $(1) of the routed tile"
endef

# What every timed run must show, for $(call timed_judge,NAME,LOG) after the simulator's $$status
# It sets failed=1 and prints the reason for each condition that is not met.
define timed_judge
if [ $$status -ne 0 ]; then echo "FAIL: $(1): the simulator ended with $$status"; failed=1; fi; \
grep -qE '$(SIM_SDF_COMPLETE)' $(2) || { echo "FAIL: $(1): the delays did not reach every cell and wire"; failed=1; }; \
grep -qE '$(SIM_TCHK_LINE)' $(2) || { echo "FAIL: $(1): no report of the timing checks"; failed=1; }; \
if grep -qE '$(SIM_TCHK_LINE)' $(2) && ! grep -qE '$(SIM_TCHK_CLEAN)' $(2); then \
  echo "FAIL: $(1): timing checks failed"; failed=1; fi; \
if grep -qE '$(SIM_ERROR_LINE)' $(2); then echo "FAIL: $(1): $$(grep -cE '$(SIM_ERROR_LINE)' $(2)) errors in $(2)"; failed=1; fi
endef

# Scan shift with the same delays: $(call timed_scan_run,CORNER,FOLDER,SDF_EDIT)
# The shift testbench of check-scan runs on the routed tile at 100 MHz with scan_en at 1. The delays
# come from the functional constraints: the shift constraints hold the clock gates' SE pins at 1,
# through which the timer passes no rising clock edge, so their clock arcs would be missing. scan_en
# is held still while shifting, so the delays of its own buffer tree, which the functional constraints
# leave out, do not enter. SDF_EDIT, if given, is a command that edits FOLDER/tc_tile.sdf first.
define timed_scan_run
echo "timed scan shift $(1): $(TIMED_NETLIST), $(TIMED_DELAY_$(1)) delays of $(TIMED_SPEF_$(1))"; \
$(call timed_sdf,$(1),$(2),$(TIMED_PERIOD_PS)); \
$(if $(3),$(3) && echo "edited $(2)/tc_tile.sdf: $(3)";) \
$(PYTHON) scripts/scan_bench.py --netlist $(TIMED_NETLIST) --top $(TIMED_TILE) --table $(TILE_REPORTS)/scan_chains.tsv \
  --order $(TILE_REPORTS)/scan_order.txt -o $(2)/scan_shift_tb.sv; \
( timeout $(NETLIST_TIMEOUT_S) $(call run_sim,scan_shift_tb,$(SIM_TIMED_OPTIONS) \
    $(call sim_sdf,$(TIMED_DELAY_$(1)),scan_shift_tb.dut,$(2)/tc_tile.sdf) $(call sim_tchk_report,$(2)/timing_checks.txt) \
    $(2)/scan_shift_tb.sv $(TIMED_NETLIST) $$(cat $(KIT_MODEL_LIST))) ) > $(2)/sim.log 2>&1 && status=0 || status=$$?; \
failed=0; \
{ grep -E '$(SIM_TCHK_LINE)|^scan_shift: ' $(2)/sim.log | sort -u || true; }; \
$(call timed_judge,timed scan shift $(1),$(2)/sim.log); \
grep -qE '^scan_shift: PASS' $(2)/sim.log || { echo "FAIL: timed scan shift $(1): the shift did not pass"; failed=1; }; \
[ $$failed -eq 0 ] && echo "PASS: timed scan shift $(1) of the routed tile"
endef

.PHONY: tile-timed tile-timed-bad tile-timed-scan tile-timed-scan-bad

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

# Scan shift at both corners
TIMED_SCAN_INPUTS := scripts/scan_bench.py $(TILE_REPORTS)/scan_chains.tsv $(TILE_REPORTS)/scan_order.txt

tile-timed-scan: $(TIMED_SCRIPTS) $(TIMED_SCAN_INPUTS) $(KIT_MODEL_LIST)
	@$(timed_present)
	@$(views_fresh)
	@$(call scan_fresh,$(TIMED_NETLIST),$(TILE_REPORTS)/scan_order.txt)
	@mkdir -p $(TIMED_ROOT)
	@failed=0; \
	$(foreach corner,$(TIMED_CORNERS),start=$$(date +%s); \
	  ( $(call timed_scan_run,$(corner),$(TIMED_ROOT)/scan_$(corner),) ) 2>&1 \
	  | tee $(TIMED_ROOT)/scan_$(corner).log || failed=1; \
	  echo "timed scan shift $(corner) took $$(( $$(date +%s) - start )) s, log in $(TIMED_ROOT)/scan_$(corner).log";) \
	exit $$failed

# The bad case: at FF, the clock of the second flop of chain 0 arrives 600 ps late, so the flop takes
# its neighbour's new bit in the same edge
TIMED_SCAN_BAD := tests/cases/timed_scan_bad

tile-timed-scan-bad: $(TIMED_SCRIPTS) $(TIMED_SCAN_INPUTS) $(KIT_MODEL_LIST) $(TIMED_SCAN_BAD)/late_clock.py $(TIMED_SCAN_BAD)/expected.txt
	@$(timed_present)
	@$(views_fresh)
	@$(call scan_fresh,$(TIMED_NETLIST),$(TILE_REPORTS)/scan_order.txt)
	@$(call check_rejects,timed_scan_bad, \
	  $(call timed_scan_run,ff,$(CHECK_CASES)/timed_scan_bad, \
	    $(PYTHON) $(TIMED_SCAN_BAD)/late_clock.py --sdf $(CHECK_CASES)/timed_scan_bad/tc_tile.sdf \
	      --order $(TILE_REPORTS)/scan_order.txt --chain 0 --position 1 --delay-ps 600), \
	  $(TIMED_SCAN_BAD)/expected.txt)
