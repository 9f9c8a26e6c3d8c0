# Tile testbench

ifndef VERILATOR
$(error tests/tile/tile.mk takes VERILATOR from tools/tools.mk)
endif

TILE_TB_BUILD ?= build/dev_tile/tb
TILE_TB_JOBS  ?= 3
TILE_TB_SEED  ?= 1
TILE_TB_FILES := model/tc_model_pkg.sv tests/tile/ICGx1_ASAP7_75t_L.sv \
                 $(addprefix rtl/,tc_clock_gate.sv tc_split.sv tc_product_array.sv tc_align.sv \
                   tc_sum_round.sv tc_acc_file.sv tc_tile.sv) \
                 tests/tile/tc_tile_tb.sv

.PHONY: tile-test
tile-test: $(TILE_TB_BUILD)/Vtc_tile_tb
	$(TILE_TB_BUILD)/Vtc_tile_tb +verilator+quiet +seed=$(TILE_TB_SEED)

$(TILE_TB_BUILD)/Vtc_tile_tb: $(TILE_TB_FILES) tests/tile/tile.mk
	@echo "tile-test: building the testbench in $(TILE_TB_BUILD)"
	mkdir -p $(TILE_TB_BUILD)
	$(VERILATOR) --binary --timing -j $(TILE_TB_JOBS) --top-module tc_tile_tb \
	  -Mdir $(TILE_TB_BUILD) $(TILE_TB_FILES)
