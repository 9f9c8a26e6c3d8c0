# Own checks of scan, reset and thresholds

include tools/sim.mk

# Netlist under check, placed by default and routed with CHECK_STAGE=final
CHECK_STAGE   ?= place
CHECK_ROOT    := build/checks
CHECK_DIR     := $(CHECK_ROOT)/$(DESIGN)/$(CHECK_STAGE)
CHECK_NETLIST := $(BUILD)/$(CHECK_STAGE).v
CHECK_CASES   := $(CHECK_ROOT)/cases
CHECK_TILE    := tc_tile
TILE_NETLIST  := build/$(CHECK_TILE)/$(CHECK_STAGE).v
TILE_REPORTS  := build/$(CHECK_TILE)/reports

# Largest share of SLVT cells in a partition
SLVT_LIMIT ?= 0.25

# Kit cell models
# The kit writes its models for the RVT cells. A copy for each other flavour, renamed, is made in the
# build folder at run time, so that a netlist's cells find their models under their own names.
KIT_CELL_VERILOG := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
KIT_MODEL_DIR    := $(CHECK_ROOT)/kit_models
KIT_MODEL_LIST   := $(KIT_MODEL_DIR)/models.f
LIBERTY_FOR_MODELS := $(call kit_libs,LVT,SS) $(call kit_libs,SLVT,SS) $(call kit_libs,RVT,SS)

# Full RTL of the top, tiles included
TOP_RTL_ALL := tests/tile/ICGx1_ASAP7_75t_L.sv $(sort $(tc_tile_RTL) $(siegenite_tc_RTL))

# Level's scan inputs
# The top's chains through the tiles take the tile's table, and the tile's netlist is linked in.
SCAN_TABLE   := $(BUILD)/reports/scan_chains.tsv
SCAN_ORDER   := $(BUILD)/reports/scan_order.txt
ifeq ($(DESIGN),$(CHECK_TILE))
SCAN_NETLISTS   := $(CHECK_NETLIST)
SCAN_TILE_ARGS  :=
SCAN_ORDER_ALL  := $(SCAN_ORDER)
else
SCAN_NETLISTS   := $(CHECK_NETLIST) $(TILE_NETLIST)
SCAN_TILE_ARGS  := --tile-table $(TILE_REPORTS)/scan_chains.tsv --tile-order $(TILE_REPORTS)/scan_order.txt
SCAN_ORDER_ALL  := $(SCAN_ORDER) $(TILE_REPORTS)/scan_order.txt
endif

# Log a step with its time: $(call check_timed,LOG,COMMAND)
define check_timed
mkdir -p $(dir $(1)); \
start=$$(date +%s); ( $(2) ) > $(1) 2>&1 && status=0 || status=$$?; \
{ grep -E '^(FAIL|ERROR|[a-z_]+: )' $(1) | grep -v ': note: ' | head -60 || true; }; \
echo "$(notdir $(basename $(1))) took $$(( $$(date +%s) - start )) s, log in $(1)"; \
exit $$status
endef

# Run a check that must reject a bad case for every expected reason: $(call check_rejects,NAME,COMMAND,EXPECTED)
define check_rejects
mkdir -p $(CHECK_CASES); \
start=$$(date +%s); ( $(2) ) > $(CHECK_CASES)/$(1).log 2>&1 && status=0 || status=$$?; \
{ grep -E '^(FAIL|[a-z_]+: )' $(CHECK_CASES)/$(1).log | head -30 || true; }; \
echo "$(1) took $$(( $$(date +%s) - start )) s, log in $(CHECK_CASES)/$(1).log"; \
if [ $$status -eq 0 ]; then echo "FAIL: $(1): the check passed its bad case"; exit 1; fi; \
while read -r expected; do \
  grep -qF -- "$$expected" $(CHECK_CASES)/$(1).log || { echo "FAIL: $(1): not reported: $$expected"; exit 1; }; \
done < $(3); \
echo "PASS: $(1): the check rejects its bad case for every expected reason"
endef

# Fail unless a netlist is newer than the chain orders that the layout wrote before it: $(call scan_fresh,NETLIST,ORDERS)
scan_fresh = for order in $(2); do \
  if [ ! $(1) -nt $$order ]; then echo "FAIL: $(1) is not newer than $$order, so the two may not match"; exit 1; fi; \
done

.PHONY: checks check-scan check-scan-bad check-scan-verilator check-scan-verilator-bad check-reset check-reset-bad \
        check-reset-netlist check-reset-netlist-bad check-vt check-vt-bad top-check-scan top-check-scan-verilator \
        top-check-vt

# Copy the kit's models for each flavour
$(KIT_MODEL_LIST): $(KIT_CELL_VERILOG) scripts/checks.mk
	@echo "kit models: renamed copies of $(words $(KIT_CELL_VERILOG)) files in $(KIT_MODEL_DIR)"
	@if [ -z "$(KIT_CELL_VERILOG)" ]; then echo "FAIL: no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; fi
	rm -rf $(KIT_MODEL_DIR)
	mkdir -p $(KIT_MODEL_DIR)/L $(KIT_MODEL_DIR)/SL
	for flavour in L SL; do \
	  for file in $(KIT_CELL_VERILOG); do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$file > $(KIT_MODEL_DIR)/$$flavour/$$(basename $$file); \
	  done; \
	done
	ls $(KIT_CELL_VERILOG) $(KIT_MODEL_DIR)/L/*.v $(KIT_MODEL_DIR)/SL/*.v > $@

# Scan shift through every chain of the level
check-scan: $(SCAN_NETLISTS) $(SCAN_TABLE) $(SCAN_ORDER_ALL) $(KIT_MODEL_LIST)
	@echo "check-scan: $(DESIGN), $(CHECK_STAGE) netlist, chains from $(SCAN_TABLE)"
	@$(call scan_fresh,$(CHECK_NETLIST),$(SCAN_ORDER))
	@$(if $(SCAN_TILE_ARGS),$(call scan_fresh,$(TILE_NETLIST),$(TILE_REPORTS)/scan_order.txt))
	@mkdir -p $(CHECK_DIR)/scan
	@$(PYTHON) scripts/scan_bench.py --netlist $(CHECK_NETLIST) --top $(DESIGN) --table $(SCAN_TABLE) \
	  --order $(SCAN_ORDER) $(SCAN_TILE_ARGS) -o $(CHECK_DIR)/scan/scan_shift_tb.sv
	@$(call check_timed,$(CHECK_DIR)/scan/scan_shift.log, \
	  $(call run_sim,scan_shift_tb,$(SIM_NETLIST_OPTIONS) $(CHECK_DIR)/scan/scan_shift_tb.sv $(SCAN_NETLISTS) \
	  $$(cat $(KIT_MODEL_LIST))))
	@grep -q '^scan_shift: PASS' $(CHECK_DIR)/scan/scan_shift.log || { echo "FAIL: check-scan: no pass line"; exit 1; }

# The same shift with Verilator, cell models built from Liberty and a random start
# $(call verilator_scan,FOLDER,BENCH,NETLISTS)
define verilator_scan
rm -rf $(1)/obj; \
$(PYTHON) scripts/cell_models.py $(addprefix --lib ,$(LIBERTY_FOR_MODELS)) $(addprefix --netlist ,$(3)) -o $(1)/cells.sv \
  && $(VERILATOR) --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
  --top-module scan_shift_tb -Mdir $(1)/obj $(2) $(3) $(1)/cells.sv > $(1)/build.log 2>&1 \
  && echo "scan_shift: built in $(1)/obj" \
  && $(1)/obj/Vscan_shift_tb +verilator+rand+reset+2 +verilator+seed+1
endef

check-scan-verilator: $(SCAN_NETLISTS) $(SCAN_TABLE) $(SCAN_ORDER_ALL)
	@echo "check-scan-verilator: $(DESIGN), $(CHECK_STAGE) netlist, chains from $(SCAN_TABLE)"
	@$(call scan_fresh,$(CHECK_NETLIST),$(SCAN_ORDER))
	@$(if $(SCAN_TILE_ARGS),$(call scan_fresh,$(TILE_NETLIST),$(TILE_REPORTS)/scan_order.txt))
	@mkdir -p $(CHECK_DIR)/scan_verilator
	@$(PYTHON) scripts/scan_bench.py --netlist $(CHECK_NETLIST) --top $(DESIGN) --table $(SCAN_TABLE) \
	  --order $(SCAN_ORDER) $(SCAN_TILE_ARGS) -o $(CHECK_DIR)/scan_verilator/scan_shift_tb.sv
	@$(call check_timed,$(CHECK_DIR)/scan_verilator/scan_shift.log, \
	  $(call verilator_scan,$(CHECK_DIR)/scan_verilator,$(CHECK_DIR)/scan_verilator/scan_shift_tb.sv,$(SCAN_NETLISTS)))
	@grep -q '^scan_shift: PASS' $(CHECK_DIR)/scan_verilator/scan_shift.log || { echo "FAIL: check-scan-verilator: no pass line"; exit 1; }

# Two bad tile netlists: two flops of a chain swapped, and a chain that skips a flop
SCAN_BAD := tests/cases/scan_shift_bad

check-scan-bad: $(TILE_NETLIST) $(TILE_REPORTS)/scan_chains.tsv $(TILE_REPORTS)/scan_order.txt $(KIT_MODEL_LIST)
	@$(call scan_fresh,$(TILE_NETLIST),$(TILE_REPORTS)/scan_order.txt)
	@mkdir -p $(CHECK_CASES)/scan_shift_bad
	@$(PYTHON) $(SCAN_BAD)/make_bad.py $(TILE_NETLIST) $(TILE_REPORTS)/scan_order.txt $(CHECK_CASES)/scan_shift_bad
	@$(PYTHON) scripts/scan_bench.py --netlist $(TILE_NETLIST) --top $(CHECK_TILE) --table $(TILE_REPORTS)/scan_chains.tsv \
	  --order $(TILE_REPORTS)/scan_order.txt -o $(CHECK_CASES)/scan_shift_bad/scan_shift_tb.sv
	@for case in swapped broken; do \
	  $(call check_rejects,scan_shift_$$case, \
	    $(call run_sim,scan_shift_tb,$(SIM_NETLIST_OPTIONS) $(CHECK_CASES)/scan_shift_bad/scan_shift_tb.sv \
	    $(CHECK_CASES)/scan_shift_bad/$$case.v $$(cat $(KIT_MODEL_LIST))),$(SCAN_BAD)/expected_$$case.txt) || exit 1; \
	done

check-scan-verilator-bad: check-scan-bad
	@for case in swapped broken; do \
	  mkdir -p $(CHECK_CASES)/scan_shift_bad/verilator_$$case; \
	  $(call check_rejects,scan_shift_verilator_$$case, \
	    $(call verilator_scan,$(CHECK_CASES)/scan_shift_bad/verilator_$$case,$(CHECK_CASES)/scan_shift_bad/scan_shift_tb.sv, \
	    $(CHECK_CASES)/scan_shift_bad/$$case.v),$(SCAN_BAD)/expected_$$case.txt) || exit 1; \
	done

# Reset of the top's RTL from an unknown state
check-reset: $(TOP_RTL_ALL) scripts/reset_tb.sv
	@echo "check-reset: RTL of siegenite_tc with its tiles from an unknown state"
	@$(call check_timed,$(CHECK_ROOT)/reset/reset_x_rtl.log,$(call run_sim,reset_x_tb,$(TOP_RTL_ALL) scripts/reset_tb.sv))
	@grep -q '^reset_x: PASS' $(CHECK_ROOT)/reset/reset_x_rtl.log || { echo "FAIL: check-reset: no pass line"; exit 1; }

# The same reset on the top's netlist with the tile's netlist linked in
check-reset-netlist: build/siegenite_tc/$(CHECK_STAGE).v $(TILE_NETLIST) $(KIT_MODEL_LIST) scripts/reset_tb.sv
	@echo "check-reset-netlist: $(CHECK_STAGE) netlists of siegenite_tc and $(CHECK_TILE) from an unknown state"
	@$(call check_timed,$(CHECK_ROOT)/reset/reset_x_$(CHECK_STAGE).log, \
	  $(call run_sim,reset_x_tb,$(SIM_NETLIST_OPTIONS) build/siegenite_tc/$(CHECK_STAGE).v $(TILE_NETLIST) \
	  $$(cat $(KIT_MODEL_LIST)) scripts/reset_tb.sv))
	@grep -q '^reset_x: PASS' $(CHECK_ROOT)/reset/reset_x_$(CHECK_STAGE).log || { echo "FAIL: check-reset-netlist: no pass line"; exit 1; }

# RTL with the reset of res_valid's flop taken out
RESET_BAD     := tests/cases/reset_x_bad
RESET_BAD_RTL := $(CHECK_CASES)/reset_x_bad

check-reset-bad: $(TOP_RTL_ALL) scripts/reset_tb.sv $(RESET_BAD)/edit.sed
	@rm -rf $(RESET_BAD_RTL)
	@mkdir -p $(RESET_BAD_RTL)
	@changed=0; for file in $(TOP_RTL_ALL); do \
	  sed -f $(RESET_BAD)/edit.sed $$file > $(RESET_BAD_RTL)/$$(basename $$file); \
	  cmp -s $$file $(RESET_BAD_RTL)/$$(basename $$file) || { changed=$$((changed + 1)); echo "$(RESET_BAD)/edit.sed changes $$file"; }; \
	done; \
	if [ $$changed -ne 1 ]; then echo "FAIL: $(RESET_BAD)/edit.sed changes $$changed RTL files, not one"; exit 1; fi
	@$(call check_rejects,reset_x_bad, \
	  $(call run_sim,reset_x_tb,$(addprefix $(RESET_BAD_RTL)/,$(notdir $(TOP_RTL_ALL))) scripts/reset_tb.sv), \
	  $(RESET_BAD)/expected.txt)

# Top netlist with the same flop's reset taken out
check-reset-netlist-bad: build/siegenite_tc/$(CHECK_STAGE).v $(TILE_NETLIST) $(KIT_MODEL_LIST) scripts/reset_tb.sv
	@mkdir -p $(CHECK_CASES)/reset_x_netlist_bad
	@$(PYTHON) $(RESET_BAD)/netlist_edit.py build/siegenite_tc/$(CHECK_STAGE).v $(CHECK_CASES)/reset_x_netlist_bad/siegenite_tc.v
	@$(call check_rejects,reset_x_netlist_bad, \
	  $(call run_sim,reset_x_tb,$(SIM_NETLIST_OPTIONS) $(CHECK_CASES)/reset_x_netlist_bad/siegenite_tc.v $(TILE_NETLIST) \
	  $$(cat $(KIT_MODEL_LIST)) scripts/reset_tb.sv),$(RESET_BAD)/expected.txt)

# Share of SLVT cells in the level's netlist
check-vt: $(CHECK_NETLIST)
	@echo "check-vt: $(DESIGN), $(CHECK_STAGE) netlist"
	@$(call check_timed,$(CHECK_DIR)/vt_share.log, \
	  $(PYTHON) scripts/vt_share.py --netlist $(CHECK_NETLIST) --top $(DESIGN) $(addprefix --blackbox ,$(BLACKBOXES)) \
	  --limit $(SLVT_LIMIT) --report $(CHECK_DIR)/vt_share.tsv)

VT_BAD := tests/cases/vt_share_bad

check-vt-bad: $(VT_BAD)/netlist.v
	@$(call check_rejects,vt_share_bad, \
	  $(PYTHON) scripts/vt_share.py --netlist $(VT_BAD)/netlist.v --top vt_heavy --limit $(SLVT_LIMIT), \
	  $(VT_BAD)/expected.txt)

# Top targets
top-check-scan top-check-scan-verilator top-check-vt: top-%:
	$(MAKE) DESIGN=siegenite_tc $*

# Every own check on both levels, the slow Verilator runs aside
checks:
	$(MAKE) DESIGN=$(CHECK_TILE) check-scan check-vt
	$(MAKE) DESIGN=siegenite_tc check-scan check-vt
	$(MAKE) check-reset check-reset-netlist
	$(MAKE) check-scan-bad check-reset-bad check-reset-netlist-bad check-vt-bad
