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
        check-reset-netlist check-reset-netlist-bad check-vt check-vt-bad check-drc-windows-bad top-check-scan top-check-scan-verilator \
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

# Maps of checked DRC windows that the window count must refuse
# Three bad maps (a wrong character, a row too few, a row too narrow) are each refused; the map of an
# earlier record is read as the control, and the count then stops on the case folder, which holds no
# window clips.
DRC_WINDOWS_BAD    := tests/cases/drc_windows_bad
DRC_WINDOWS_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
DRC_WINDOWS_DIE    := --width 295.488 --height 355.050

check-drc-windows-bad: scripts/drc_windows.py runs/drc_windows_top_2.txt
	@$(call check_rejects,drc_windows_bad, \
	  for map in $(DRC_WINDOWS_BAD)/bad_char.txt $(DRC_WINDOWS_BAD)/short.txt $(DRC_WINDOWS_BAD)/narrow.txt \
	             runs/drc_windows_top_2.txt; do \
	    $(DRC_WINDOWS_PYTHON) scripts/drc_windows.py $(DRC_WINDOWS_DIE) --earlier-map $$map $(DRC_WINDOWS_BAD); \
	  done, \
	  $(DRC_WINDOWS_BAD)/expected.txt)

# Top targets
top-check-scan top-check-scan-verilator top-check-vt: top-%:
	$(MAKE) DESIGN=siegenite_tc $*

# Every own check on both levels, the slow Verilator runs aside, and on the routed layouts the timed run
# of the tile
checks:
	$(MAKE) DESIGN=$(CHECK_TILE) check-scan check-vt
	$(MAKE) DESIGN=siegenite_tc check-scan check-vt
	$(MAKE) check-reset check-reset-netlist
	$(MAKE) check-scan-bad check-reset-bad check-reset-netlist-bad check-vt-bad check-drc-windows-bad
	$(MAKE) netlist-run netlist-run-bad NETLIST_STAGE=$(CHECK_STAGE)
	$(if $(filter final,$(CHECK_STAGE)),$(MAKE) tile-timed tile-timed-bad tile-timed-scan tile-timed-scan-bad,@echo "checks: the timed run of the tile reads the routed tile and runs only with CHECK_STAGE=final")

# Flat against abstract timing of the top
# The top is read as routed (FLAT_STAGE=final), or from the database of a stage after the clock tree
# (FLAT_STAGE=cts, route_global or route_detail), with its wires estimated from the placement.
TIMING_DIR        := $(CHECK_ROOT)/timing
FLAT_STAGE        ?= final
FLAT_DIR          := $(TIMING_DIR)/flat_$(FLAT_STAGE)
FLAT_TOP          := siegenite_tc
# A sign-off run's layout/final.v and parasitics/CORNER.spef can stand in for the flow's files.
TILE_FINAL_NETLIST ?= build/$(CHECK_TILE)/final.v
TILE_FINAL_SPEF_SS ?= build/$(CHECK_TILE)/final.spef
TILE_FINAL_SPEF_FF ?= build/$(CHECK_TILE)/final.spef
TOP_FINAL_NETLIST ?= build/$(FLAT_TOP)/final.v
TOP_FINAL_SPEF_SS ?= build/$(FLAT_TOP)/final.spef
TOP_FINAL_SPEF_FF ?= build/$(FLAT_TOP)/final.spef
FLAT_LIMIT_PS     ?= 10
FLAT_PATH_COUNT   ?= 100
ifeq ($(filter final cts route_global route_detail,$(FLAT_STAGE)),)
$(if $(filter check-flat-timing%,$(MAKECMDGOALS)),$(error FLAT_STAGE=$(FLAT_STAGE): the top has no clock tree before cts, so flat and abstract timing can't be compared))
endif

# Top's netlist and wires at a stage, routed or estimated into a folder: $(call top_spef,STAGE,FOLDER,CORNER)
top_netlist = $(if $(filter final,$(1)),$(TOP_FINAL_NETLIST),$(2)/top.v)
top_spef    = $(if $(filter final,$(1)),$(TOP_FINAL_SPEF_$(3)),$(2)/top_estimate.spef)

# $(call flat_timing,VIEW,FOLDER,SS_VIEW,FF_VIEW,STAGE)
flat_timing = VIEW=$(1) OUT_DIR=$(2) TOP=$(FLAT_TOP) TOP_NETLIST=$(call top_netlist,$(5),$(2)) \
  TOP_DB=build/$(FLAT_TOP)/$(5).odb TOP_SPEF_SS=$(call top_spef,$(5),$(2),SS) TOP_SPEF_FF=$(call top_spef,$(5),$(2),FF) \
  SETTINGS=flow/settings/$(FLAT_TOP).tcl TILE_CELL=$(CHECK_TILE) TILE_COUNT=16 TILE_NETLIST=$(TILE_FINAL_NETLIST) \
  TILE_SPEF_SS=$(TILE_FINAL_SPEF_SS) TILE_SPEF_FF=$(TILE_FINAL_SPEF_FF) TILE_LIB_SS=$(3) TILE_LIB_FF=$(4) \
  LIBS_SS="$(LIBS_SS_LVT)" LIBS_FF="$(LIBS_FF_LVT)" LEF_FILES="$(TECH_LEF) $(CELL_LEF_LVT) $(TILE_LEF)" \
  SDC_FILE=$(siegenite_tc_SDC) PATH_COUNT=$(FLAT_PATH_COUNT) LIMIT_PS=$(FLAT_LIMIT_PS) \
  $(call run_pnr,scripts/flat_timing.tcl)

# Both runs of one pair of tile views: $(call flat_pair,FOLDER,SS_VIEW,FF_VIEW)
flat_pair = $(if $(filter-out final,$(FLAT_STAGE)),$(call flat_timing,estimate,$(1),$(2),$(3),$(FLAT_STAGE)) &&) \
  $(call flat_timing,abstract,$(1),$(2),$(3),$(FLAT_STAGE)) && $(call flat_timing,flat,$(1),$(2),$(3),$(FLAT_STAGE))

# The check reads the routed tile, its views and the top as they stand, and fails on any that is missing,
# so that it never starts another layout run.
FLAT_SCRIPTS := scripts/flat_timing.tcl $(siegenite_tc_SDC)

# Fail unless the tile views were written from the tile's present database
views_fresh = grep -qF "$$(sha256sum $(TILE_DB))" $(TILE_SUM) \
  || { echo "FAIL: $(TILE_VIEWS) were not written from the present $(TILE_DB): run make tile-views"; exit 1; }

.PHONY: check-flat-timing check-flat-timing-bad
check-flat-timing: $(FLAT_SCRIPTS)
	@echo "check-flat-timing: $(FLAT_TOP) at $(FLAT_STAGE) against $(TILE_LIB_SS) and $(TILE_LIB_FF), in $(FLAT_DIR)"
	@$(views_fresh)
	@( $(call check_timed,$(FLAT_DIR)/flat_timing.log,$(call flat_pair,$(FLAT_DIR),$(TILE_LIB_SS),$(TILE_LIB_FF))) ) \
	  && status=0 || status=$$?; \
	grep -E '^(\[flat_timing|FIGURE)' $(FLAT_DIR)/flat_timing.log || true; \
	exit $$status
	@grep -q 'PASS: flat timing' $(FLAT_DIR)/flat_timing.log || { echo "FAIL: check-flat-timing: no pass line"; exit 1; }

# Tile views made optimistic by 30 ps: setup at SS and hold at FF
FLAT_BAD     := tests/cases/flat_timing_bad
FLAT_BAD_DIR := $(TIMING_DIR)/flat_bad_$(FLAT_STAGE)

check-flat-timing-bad: $(FLAT_SCRIPTS) $(FLAT_BAD)/shift_view.py $(FLAT_BAD)/expected.txt
	@$(views_fresh)
	@mkdir -p $(FLAT_BAD_DIR)
	@$(call check_rejects,flat_timing_bad, \
	  $(PYTHON) $(FLAT_BAD)/shift_view.py $(TILE_LIB_SS) $(FLAT_BAD_DIR)/tc_tile_ss.lib --timing-type setup_rising --shift-ps -30 && \
	  $(PYTHON) $(FLAT_BAD)/shift_view.py $(TILE_LIB_FF) $(FLAT_BAD_DIR)/tc_tile_ff.lib --timing-type hold_rising --shift-ps -30 && \
	  $(call flat_pair,$(FLAT_BAD_DIR),$(FLAT_BAD_DIR)/tc_tile_ss.lib,$(FLAT_BAD_DIR)/tc_tile_ff.lib),$(FLAT_BAD)/expected.txt)

# Clock latency and skew of the level, at SS and FF
# The top is timed flat, its tiles' netlists linked in, and reads its routed wires (CLOCK_STAGE=final)
# or, from a stage after the tree, wires estimated from the placement.
CLOCK_STAGE        ?= final
CLOCK_DIR          := $(TIMING_DIR)/clocks_$(DESIGN)_$(CLOCK_STAGE)
CLOCK_SKEW_SHARE   ?= 0.05
CLOCK_LATENCY_SHARE ?= 0.3
CLOCK_CORNERS      := ss ff
clock_libs_ss      := $(LIBS_SS_LVT)
clock_libs_ff      := $(LIBS_FF_LVT)
ifeq ($(DESIGN),$(CHECK_TILE))
CLOCK_NETLISTS     := $(TILE_FINAL_NETLIST)
clock_spef          = $(TILE_FINAL_SPEF_$(1))
CLOCK_TILE_CELL    :=
else
CLOCK_NETLISTS     := $(call top_netlist,$(CLOCK_STAGE),$(CLOCK_DIR)) $(TILE_FINAL_NETLIST)
clock_spef          = $(call top_spef,$(CLOCK_STAGE),$(CLOCK_DIR),$(1))
CLOCK_TILE_CELL    := $(CHECK_TILE)
CLOCK_ESTIMATE     := $(if $(filter-out final,$(CLOCK_STAGE)), \
  $(call flat_timing,estimate,$(CLOCK_DIR),$(TILE_LIB_SS),$(TILE_LIB_FF),$(CLOCK_STAGE)) &&)
endif

# $(call clock_report,CORNER,FOLDER,SPEF,NETLISTS), the corner in lower case
clock_report = LEVEL=$(DESIGN) CORNER=$(1) OUT_DIR=$(2) LIBS="$(clock_libs_$(1))" NETLISTS="$(4)" TOP=$(DESIGN) \
  SDC_FILE=$(SDC_FILE) SPEF=$(3) TILE_CELL=$(CLOCK_TILE_CELL) TILE_COUNT=16 \
  TILE_SPEF=$(TILE_FINAL_SPEF_$(call upper,$(1))) \
  CLOCKS="$(CLOCKS)" PIN_INPUTS="op_valid op_slot op_first op_a op_b drain_valid drain_slot" PIN_OUTPUTS=res_data \
  SKEW_SHARE=$(CLOCK_SKEW_SHARE) LATENCY_SHARE=$(CLOCK_LATENCY_SHARE) $(call run_pnr,scripts/clock_report.tcl)

.PHONY: clock-report clock-report-bad top-clock-report
clock-report: scripts/clock_report.tcl $(SDC_SOURCES)
	@echo "clock-report: $(DESIGN) at $(CLOCK_STAGE), in $(CLOCK_DIR)"
	@( $(call check_timed,$(CLOCK_DIR)/clock_report.log, \
	  $(CLOCK_ESTIMATE) $(call clock_reports,$(CLOCK_DIR),clock_spef,$(CLOCK_NETLISTS))) ) \
	  && status=0 || status=$$?; \
	grep -E '^(\[clock_report|FIGURE)' $(CLOCK_DIR)/clock_report.log || true; \
	exit $$status
	@test $$(grep -c 'PASS: skew and latency' $(CLOCK_DIR)/clock_report.log) -eq $(words $(CLOCK_CORNERS)) \
	  || { echo "FAIL: clock-report: not every corner passed"; exit 1; }

top-clock-report: top-%:
	$(MAKE) DESIGN=siegenite_tc $*

# Tile's wires with one clock leaf net a hundred times as resistive, and its netlist without one leaf buffer
CLOCK_BAD        := tests/cases/clock_report_bad
CLOCK_BAD_DIR    := $(TIMING_DIR)/clocks_bad
CLOCK_BAD_NET    := clknet_leaf_0_core_clk
CLOCK_BAD_BUFFER := clkbuf_leaf_3_core_clk

# Both corners, each with the SPEF that $(call SPEF_OF,CORNER) gives: $(call clock_reports,FOLDER,SPEF_OF,NETLISTS)
clock_reports = status=0; \
  $(foreach corner,$(CLOCK_CORNERS),$(call clock_report,$(corner),$(1),$(call $(2),$(call upper,$(corner))),$(3)) \
  || status=1;) exit $$status
upper = $(subst ss,SS,$(subst ff,FF,$(1)))
bad_spef = $(CLOCK_BAD_DIR)/tc_tile.spef

ifeq ($(DESIGN),$(CHECK_TILE))
clock-report-bad: scripts/clock_report.tcl $(wildcard $(CLOCK_BAD)/*)
	@mkdir -p $(CLOCK_BAD_DIR)
	@$(call check_rejects,clock_report_resistive, \
	  $(PYTHON) $(CLOCK_BAD)/resistive_net.py $(TILE_FINAL_SPEF_SS) $(bad_spef) --net $(CLOCK_BAD_NET) \
	    --factor 100 && $(call clock_reports,$(CLOCK_BAD_DIR),bad_spef,$(TILE_FINAL_NETLIST)), \
	  $(CLOCK_BAD)/expected_resistive.txt)
	@$(call check_rejects,clock_report_removed, \
	  $(PYTHON) $(CLOCK_BAD)/remove_buffer.py $(TILE_FINAL_NETLIST) $(CLOCK_BAD_DIR)/tc_tile.v --instance $(CLOCK_BAD_BUFFER) \
	    && $(call clock_reports,$(CLOCK_BAD_DIR),clock_spef,$(CLOCK_BAD_DIR)/tc_tile.v), \
	  $(CLOCK_BAD)/expected_removed.txt)
endif

# Hold paths before repair and hold buffers after it, by endpoint class, at each stage with a tree
# This is a diagnostic: it reports and judges nothing.
HOLD_STAGES ?= cts_tree cts route_global final

.PHONY: hold-classes
hold-classes: scripts/hold_classes.tcl
	@for stage in $(HOLD_STAGES); do \
	  test -f $(BUILD)/$$stage.odb || { echo "FAIL: hold-classes: $(BUILD)/$$stage.odb is missing"; exit 1; }; \
	  HOLD_STAGE=$$stage $(call run_pnr,scripts/hold_classes.tcl) > $(BUILD)/logs/hold_classes_$$stage.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/hold_classes_$$stage.log; exit 1; }; \
	  cat $(BUILD)/reports/hold_classes_$$stage.txt; \
	done
