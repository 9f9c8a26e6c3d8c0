# Netlist run of the whole array

# The top's netlist with the tile's netlist in all sixteen places, routed by default and of another
# stage with NETLIST_STAGE=place. Either netlist can be named directly, for example one copied from
# another build.
NETLIST_STAGE   ?= final
NETLIST_TOP     ?= build/siegenite_tc/$(NETLIST_STAGE).v
NETLIST_TILE    ?= build/$(CHECK_TILE)/$(NETLIST_STAGE).v
NETLIST_RUN_DIR ?= $(CHECK_ROOT)/netlist_run/$(NETLIST_STAGE)
NETLIST_TB_TOP  := siegenite_tc_tb
NETLIST_PACKAGE := model/tc_model_pkg.sv
NETLIST_BENCH   := tb/siegenite_tc_tb.sv
NETLIST_RUNS    := tb/runs.txt

# Every run of runs.txt, as TEST:SEED, and the lines that a test's log must hold besides BENCH PASS
# A line of runs.txt in any other shape is counted, so that the run fails rather than skip it.
NETLIST_RUN_LINE          := ^\+test=([a-z_0-9]+) \+seed=([0-9]+)$$
NETLIST_TESTS             := $(shell sed -nE 's/$(NETLIST_RUN_LINE)/\1:\2/p' $(NETLIST_RUNS))
NETLIST_OTHER_LINES       := $(shell grep -cvE '$(NETLIST_RUN_LINE)|^$$' $(NETLIST_RUNS))
netlist_expected_workload := 'FIGURE fp32_macs_per_cycle 64.00'
netlist_expected_latency  := 'FIGURE l2_latency_cycles 2'

# Cell models, from the kit's Liberty by default or the kit's own Verilog with NETLIST_MODELS=kit
NETLIST_MODELS ?= liberty
ifeq ($(NETLIST_MODELS),liberty)
NETLIST_MODEL_DEPS  := scripts/cell_models.py
netlist_models       = $(PYTHON) scripts/cell_models.py $(addprefix --lib ,$(LIBERTY_FOR_MODELS)) \
                       $(addprefix --netlist ,$(2)) -o $(1)/cells.sv
netlist_model_files  = $(1)/cells.sv
else ifeq ($(NETLIST_MODELS),kit)
NETLIST_MODEL_DEPS  := $(KIT_MODEL_LIST)
netlist_models       = echo "kit models: $(words $(KIT_CELL_VERILOG)) files and their renamed copies"
netlist_model_files  = $$(cat $(KIT_MODEL_LIST))
else ifneq ($(filter netlist-run%,$(MAKECMDGOALS)),)
$(error NETLIST_MODELS=$(NETLIST_MODELS): it takes liberty or kit)
endif

# Fail on a missing netlist rather than start a layout run for it
netlist_present = for file in $(1); do \
  [ -s $$file ] || { echo "FAIL: $$file is missing or empty"; exit 1; }; \
done

# Longest wall time of one test
NETLIST_TIMEOUT_S ?= 3600

# One run of runs.txt on a set of netlists: $(call netlist_test,FOLDER,TEST:SEED,NETLISTS)
netlist_name = $(word 1,$(subst :, ,$(1)))
netlist_seed = $(word 2,$(subst :, ,$(1)))
netlist_log  = $(1)/$(call netlist_name,$(2))_s$(call netlist_seed,$(2)).log
define netlist_test
plusargs='+test=$(call netlist_name,$(2)) +seed=$(call netlist_seed,$(2))'; \
grep -qxF -- "$$plusargs" $(NETLIST_RUNS) || { echo "FAIL: $(NETLIST_RUNS) has no run '$$plusargs'"; exit 1; }; \
echo "$(2): $$plusargs"; \
( $(call check_timed,$(call netlist_log,$(1),$(2)), \
  timeout $(NETLIST_TIMEOUT_S) $(call run_sim,$(NETLIST_TB_TOP),$(SIM_NETLIST_OPTIONS) $(NETLIST_PACKAGE) $(3) \
  $(call netlist_model_files,$(1)) $(NETLIST_BENCH) $$plusargs)) ) && status=0 || status=$$?; \
{ grep -E '^ +set [0-9]+ slot [0-9]+ tile' $(call netlist_log,$(1),$(2)) | head -8 || true; }; \
grep -E '^(FIGURE|BENCH)' $(call netlist_log,$(1),$(2)) || true; \
if [ $$status -ne 0 ]; then echo "FAIL: $(2): the simulator ended with $$status"; fi; \
if grep -qE '$(SIM_ERROR_LINE)|^ERROR at |^BENCH FAIL' $(call netlist_log,$(1),$(2)); then \
  echo "FAIL: $(2): $$(grep -cE '$(SIM_ERROR_LINE)' $(call netlist_log,$(1),$(2))) errors reported in $(call netlist_log,$(1),$(2))"; status=1; \
fi; \
for expected in 'BENCH PASS' $(netlist_expected_$(call netlist_name,$(2))); do \
  grep -qxF -- "$$expected" $(call netlist_log,$(1),$(2)) || { echo "FAIL: $(2): no line '$$expected'"; status=1; }; \
done; \
[ $$status -eq 0 ] && echo "PASS: $(2) on the netlists"
endef

.PHONY: netlist-run netlist-run-bad

# Every test on the netlists, each run to its end even where one fails
netlist-run: $(NETLIST_MODEL_DEPS) $(NETLIST_PACKAGE) $(NETLIST_BENCH) $(NETLIST_RUNS)
	@echo "netlist-run: $(NETLIST_TOP) with $(NETLIST_TILE) in every tile place, $(NETLIST_MODELS) cell models, in $(NETLIST_RUN_DIR)"
	@$(call netlist_present,$(NETLIST_TOP) $(NETLIST_TILE))
	@if [ "$(NETLIST_OTHER_LINES)" != 0 ] || [ -z "$(NETLIST_TESTS)" ]; then \
	  echo "FAIL: netlist-run: $(NETLIST_RUNS) holds '$(NETLIST_OTHER_LINES)' lines that are not a run of one test and seed, and $(words $(NETLIST_TESTS)) runs"; exit 1; fi
	@mkdir -p $(NETLIST_RUN_DIR)
	@$(call netlist_models,$(NETLIST_RUN_DIR),$(NETLIST_TOP) $(NETLIST_TILE))
	@failed=0; \
	$(foreach test,$(NETLIST_TESTS),( $(call netlist_test,$(NETLIST_RUN_DIR),$(test),$(NETLIST_TOP) $(NETLIST_TILE)) ) \
	  || failed=$$((failed + 1));) \
	if [ $$failed -ne 0 ]; then echo "FAIL: netlist-run: $$failed of $(words $(NETLIST_TESTS)) runs failed"; exit 1; fi; \
	echo "PASS: netlist-run: $(words $(NETLIST_TESTS)) runs ($(NETLIST_TESTS)) on the $(NETLIST_STAGE) netlists"

# Tile copy with two operand input bits swapped, in one of the sixteen places
NETLIST_BAD       := tests/cases/netlist_run_bad
NETLIST_BAD_DIR   := $(CHECK_CASES)/netlist_run_bad/$(NETLIST_STAGE)
NETLIST_BAD_PLACE := u_tile_2_1
NETLIST_BAD_BITS  := 12 13
NETLIST_BAD_TEST  := workload:1
NETLIST_BAD_FILES := $(NETLIST_BAD_DIR)/siegenite_tc.v $(NETLIST_TILE) $(NETLIST_BAD_DIR)/$(CHECK_TILE)_swapped.v

netlist-run-bad: $(NETLIST_MODEL_DEPS) $(NETLIST_PACKAGE) $(NETLIST_BENCH) $(NETLIST_RUNS) $(wildcard $(NETLIST_BAD)/*)
	@echo "netlist-run-bad: op_a[$(word 1,$(NETLIST_BAD_BITS))] and op_a[$(word 2,$(NETLIST_BAD_BITS))] swapped in $(NETLIST_BAD_PLACE), $(NETLIST_STAGE) netlists"
	@$(call netlist_present,$(NETLIST_TOP) $(NETLIST_TILE))
	@mkdir -p $(NETLIST_BAD_DIR)
	@$(PYTHON) $(NETLIST_BAD)/make_bad.py --top $(NETLIST_TOP) --tile $(NETLIST_TILE) --module $(CHECK_TILE) \
	  --instance $(NETLIST_BAD_PLACE) --port op_a --bits $(NETLIST_BAD_BITS) \
	  --out-top $(NETLIST_BAD_DIR)/siegenite_tc.v --out-tile $(NETLIST_BAD_DIR)/$(CHECK_TILE)_swapped.v
	@$(call netlist_models,$(NETLIST_BAD_DIR),$(NETLIST_BAD_FILES))
	@$(call check_rejects,netlist_run_bad, \
	  $(call netlist_test,$(NETLIST_BAD_DIR),$(NETLIST_BAD_TEST),$(NETLIST_BAD_FILES)),$(NETLIST_BAD)/expected.txt)
