# Tile testbench

ifndef SIM
$(error tests/tile/tile.mk takes SIM from tools/tools.mk)
endif
ifndef run_sim
include tools/sim.mk
endif

TILE_TB_BUILD ?= build/dev_tile/tb
TILE_TB_SEED  ?= 1
TILE_TB_ARGS  ?=
TILE_TB_FILES := model/tc_model_pkg.sv tests/tile/ICGx1_ASAP7_75t_L.sv \
                 $(addprefix rtl/,tc_clock_gate.sv tc_split.sv tc_product_array.sv tc_align.sv \
                   tc_sum_round.sv tc_acc_file.sv tc_tile.sv) \
                 tests/tile/tc_tile_tb.sv

# Compile and run in one go, keeping the log
# TILE_TB_ARGS takes more plusargs, such as +cycles=N, or +corrupt_check=N to plant a wrong expected value.
.PHONY: tile-test
tile-test: $(TILE_TB_FILES) tests/tile/tile.mk
	@echo "tile-test: seed $(TILE_TB_SEED), log in $(TILE_TB_BUILD)/tile_test.log"
	@mkdir -p $(TILE_TB_BUILD)
	set -o pipefail; $(call run_sim,tc_tile_tb,$(TILE_TB_FILES) +seed=$(TILE_TB_SEED) $(TILE_TB_ARGS)) 2>&1 \
	  | tee $(TILE_TB_BUILD)/tile_test.log

# Bad cases: the bench must fail on each faulty tile of tests/cases/tile_bench_bad, a sed edit of
# the tile's RTL, and report every line of its expected.txt. Each runs in a folder of its own.
TILE_BAD_DIR   := tests/cases/tile_bench_bad
TILE_BAD_EDITS := $(wildcard $(TILE_BAD_DIR)/*.sed)
TILE_BAD_BUILD ?= build/tc_tile/bench_bad

TILE_BAD_CASES := $(addprefix tile-bench-bad-,$(basename $(notdir $(TILE_BAD_EDITS))))

.PHONY: tile-bench-bad $(TILE_BAD_CASES)
tile-bench-bad: $(TILE_BAD_CASES)
	@if [ -z "$(TILE_BAD_EDITS)" ]; then echo "FAIL: no bad case in $(TILE_BAD_DIR)"; exit 1; fi

$(TILE_BAD_CASES): tile-bench-bad-%: $(TILE_BAD_DIR)/%.sed $(TILE_TB_FILES) tests/tile/tile.mk
	@mkdir -p $(TILE_BAD_BUILD)/$*
	@sed -f $< rtl/tc_tile.sv > $(TILE_BAD_BUILD)/$*/tc_tile.sv
	@if cmp -s rtl/tc_tile.sv $(TILE_BAD_BUILD)/$*/tc_tile.sv; then echo "FAIL: $< leaves rtl/tc_tile.sv as it is"; exit 1; fi
	@diff rtl/tc_tile.sv $(TILE_BAD_BUILD)/$*/tc_tile.sv || true
	@$(call expect_failure,tile_bench_bad_$*, \
	  cd $(TILE_BAD_BUILD)/$* && $(call run_sim,tc_tile_tb,$(addprefix $(CURDIR)/,$(patsubst rtl/tc_tile.sv,$(TILE_BAD_BUILD)/$*/tc_tile.sv,$(TILE_TB_FILES))) +seed=$(TILE_TB_SEED)), \
	  $(TILE_BAD_DIR)/expected.txt,the tile with $*)
