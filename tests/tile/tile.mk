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
