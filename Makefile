# Siegenite-TC implementation

SHELL := bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := place
.DELETE_ON_ERROR:

include tools/tools.mk

# Kit files of extraction and GDS
RCX_RULES  := $(PLATFORM_DIR)/rcx_patterns.rules
CELL_GDS   := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds
LAYER_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

DESIGN ?= tc_tile

# Tile
tc_tile_RTL        := $(addprefix rtl/,tc_clock_gate.sv tc_split.sv tc_product_array.sv tc_align.sv \
                        tc_sum_round.sv tc_acc_file.sv tc_tile.sv)
tc_tile_SDC        := constraints/tc_tile_func.sdc
tc_tile_UNITS      := tc_split tc_product_array tc_align tc_sum_round tc_acc_file tc_clock_gate
tc_tile_CLOCKS     := core_clk
tc_tile_MUTANT     := res_data[0] res_data[1]
tc_tile_PICTURE    := flow/picture.tcl
tc_tile_LAYOUT_EXTRA := flow/tile/clock_gates.tcl
tc_tile_FLOORPLAN_BAD := tests/cases/floorplan_bad
tc_tile_ENDPOINTS_BAD := tests/cases/endpoints_tile_bad

include flow/siegenite_tc.mk

# Level in use
RTL_FILES    := $($(DESIGN)_RTL)
SDC_FILE     := $($(DESIGN)_SDC)
SDC_SOURCES  := $(wildcard constraints/$(DESIGN)_*.sdc)
KEEP_MODULES := $($(DESIGN)_UNITS)
BLACKBOXES   := $($(DESIGN)_BLACKBOXES)
MACRO_LIBS   := $($(DESIGN)_MACRO_LIBS)
CLOCKS       := $($(DESIGN)_CLOCKS)
LIMITS       := signoff/$(DESIGN).limits.toml
MUTANT_SWAP  := $($(DESIGN)_MUTANT)
SETTINGS     := flow/settings/$(DESIGN).tcl
SCAN_ENABLE  := scan_en
SCAN_OUT     := scan_out
BUILD        := build/$(DESIGN)
SYNTH_DIR    := $(BUILD)/synth
NETLIST      := $(SYNTH_DIR)/netlist.v

# Layout inputs
LIB_FILES  := $(LIBS_SS_LVT) $(MACRO_LIBS)
LIB_FILES_FF := $(LIBS_FF_LVT) $($(DESIGN)_MACRO_LIBS_FF)
LEF_FILES  := $(TECH_LEF) $(CELL_LEF_LVT) $($(DESIGN)_MACRO_LEFS)
SCAN_MAP   := DFFHQNx1_ASAP7_75t_L:SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L:SDFHx2_ASAP7_75t_L \
              DFFHQNx3_ASAP7_75t_L:SDFHx3_ASAP7_75t_L

export DESIGN RTL_FILES SDC_FILE KEEP_MODULES BLACKBOXES MACRO_LIBS SETTINGS SYNTH_DIR NETLIST THREADS
export SYNTH_LIBS LIB_FILES LIB_FILES_FF LEF_FILES DONT_USE_CELLS SCAN_MAP SDC_INCLUDE_DIR PLATFORM_DIR
export TRACKS_TCL WIRE_RC_TCL RCX_RULES
export BUILD_DIR := $(BUILD)

# Rewrite a sum of inputs only when their content or settings change, so that a stage
# reruns on a change of content and never on a date alone: $(call content_sum,FILES,WORDS,SUM)
define content_sum
mkdir -p $(dir $(3)); \
{ sha256sum $(1); printf '%s\n' '$(strip $(2))'; } > $(3).new; \
if cmp -s $(3).new $(3); then rm $(3).new; else mv $(3).new $(3); echo "inputs of $(notdir $(basename $(3))) changed"; fi
endef

# Run a recipe's command into a log, with its time: $(call timed,NAME,COMMAND)
define timed
mkdir -p $(BUILD)/logs; \
start=$$(date +%s); ( $(2) ) 2>&1 | tee $(BUILD)/logs/$(1).log; \
echo "$(1) took $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/logs/$(1).log
endef

.PHONY: FORCE
FORCE:

# Synthesis
SYNTH_INPUTS := $(RTL_FILES) $(SDC_SOURCES) tools/synth.tcl $(SYNTH_LIBS) $(MACRO_LIBS)
SYNTH_WORDS  := $(DESIGN) $(KEEP_MODULES) $(BLACKBOXES) $(DONT_USE_CELLS) $(SCAN_MAP) $(TOOL_VERSIONS)

.PHONY: synth
synth: $(NETLIST)

$(BUILD)/sums/synth.sha256: $(SYNTH_INPUTS) FORCE
	@$(call content_sum,$(SYNTH_INPUTS),$(SYNTH_WORDS),$@)

$(NETLIST): $(BUILD)/sums/synth.sha256
	$(call timed,synth,$(run_synth))

# Layout stages, each from the database of the one before
# A level's own script for a stage, in $(DESIGN)_SCRIPT_DIR, stands in for the one in flow/.
LAYOUT_COMMON := flow/common.tcl flow/nets.tcl $($(DESIGN)_LAYOUT_EXTRA) $(SETTINGS) $(SDC_SOURCES) \
                 $(LIB_FILES) $(LEF_FILES)
LAYOUT_WORDS  := $(DESIGN) $(DONT_USE_CELLS) $(SCAN_MAP) $(TOOL_VERSIONS)
stage_script   = $(if $(filter $(1),$($(DESIGN)_OWN_STAGES)),$($(DESIGN)_SCRIPT_DIR),flow)/$(1).tcl

# $(call layout_stage,STAGE,SCRIPT,INPUT)
define layout_stage
.PHONY: $(subst _,-,$(1))
$(subst _,-,$(1)): $(BUILD)/$(1).odb

$(BUILD)/sums/$(1).sha256: $(2) $(3) $(LAYOUT_COMMON) FORCE
	@$$(call content_sum,$(2) $(3) $(LAYOUT_COMMON),$(LAYOUT_WORDS),$$@)

$(BUILD)/$(1).odb: $(BUILD)/sums/$(1).sha256
	$$(call timed,$(1),$$(call run_pnr,$(2)))
endef

$(eval $(call layout_stage,floorplan,$(call stage_script,floorplan),$(NETLIST)))
$(eval $(call layout_stage,pins,$(call stage_script,pins),$(BUILD)/floorplan.odb))
$(eval $(call layout_stage,pdn,$(call stage_script,pdn),$(BUILD)/pins.odb))
$(eval $(call layout_stage,scan_swap,$(call stage_script,scan_swap),$(BUILD)/pdn.odb))
$(eval $(call layout_stage,place_global,$(call stage_script,place_global),$(BUILD)/scan_swap.odb))
$(eval $(call layout_stage,scan_stitch,$(call stage_script,scan_stitch),$(BUILD)/place_global.odb))
$(eval $(call layout_stage,place,$(call stage_script,place_detail),$(BUILD)/scan_stitch.odb))

$(BUILD)/place.def $(BUILD)/place.v: $(BUILD)/place.odb

# Clock tree, routing and fill, timed at both corners
$(eval $(call layout_stage,cts,$(call stage_script,cts),$(BUILD)/place.odb $(LIB_FILES_FF)))
$(eval $(call layout_stage,route_global,$(call stage_script,route_global),$(BUILD)/cts.odb $(LIB_FILES_FF)))
$(eval $(call layout_stage,route_detail,$(call stage_script,route_detail),$(BUILD)/route_global.odb \
  $(LIB_FILES_FF) $(RCX_RULES)))
$(eval $(call layout_stage,final,$(call stage_script,finish),$(BUILD)/route_detail.odb $(LIB_FILES_FF) $(RCX_RULES)))

$(BUILD)/final.def $(BUILD)/final.v: $(BUILD)/final.odb

# Layout in GDS, the kit's cells and the hardened blocks' own GDS merged in
BLOCK_GDS := $($(DESIGN)_BLOCK_GDS)

.PHONY: gds
gds: $(BUILD)/final.gds

# The database is named as well as the DEF: make does not look at the DEF's date again once the
# final stage has written it, and the GDS would then be left as it was.
$(BUILD)/final.gds: $(BUILD)/final.def $(BUILD)/final.odb scripts/def_to_gds.py $(CELL_GDS) $(LAYER_TECH) \
                    $(LEF_FILES) $(BLOCK_GDS)
	$(call timed,gds,DEF_FILE=$< GDS_FILE=$@ CELL_GDS=$(CELL_GDS) LAYER_TECH=$(LAYER_TECH) BLOCK_GDS="$(BLOCK_GDS)" \
	  $(KLAYOUT) -zz -r scripts/def_to_gds.py)

# Picture of the placed layout
.PHONY: picture
picture: $(BUILD)/place.png

$(BUILD)/place.png: $(BUILD)/place.def $($(DESIGN)_PICTURE)
	$(call timed,picture,DEF_FILE=$< IMAGE_FILE=$@ $($(DESIGN)_PICTURE_ENV) $(call run_openroad,$($(DESIGN)_PICTURE)))

# Small pictures of the routed levels for the README and the records
.PHONY: readme-pictures
readme-pictures:
	$(MAKE) DESIGN=tc_tile build/tc_tile/final.def
	$(MAKE) DESIGN=siegenite_tc build/siegenite_tc/final.def
	mkdir -p doc/images
	DEF_FILE=build/tc_tile/final.def IMAGE_FILE=doc/images/tc_tile_final.png IMAGE_WIDTH=360 \
	  LEF_FILES="$(TECH_LEF) $(CELL_LEF_LVT)" $(call run_openroad,flow/picture.tcl)
	DEF_FILE=build/siegenite_tc/final.def IMAGE_FILE=doc/images/siegenite_tc_final.png IMAGE_WIDTH=360 \
	  LEF_FILES="$(TECH_LEF) $(CELL_LEF_LVT) $(TILE_LEF)" $(call run_openroad,flow/top/picture.tcl)

# Run a check that must reject its bad case, and must report every expected reason:
# $(call expect_failure,NAME,COMMAND,EXPECTED,WHAT)
define expect_failure
mkdir -p $(BUILD)/tests; \
( $(2) ) > $(BUILD)/tests/$(1).log 2>&1 && status=0 || status=$$?; \
grep -v '^\[INFO' $(BUILD)/tests/$(1).log; \
if [ $$status -eq 0 ]; then echo "FAIL: $(1): the check passed $(4)"; exit 1; fi; \
while read -r expected; do \
  grep -qF -- "$$expected" $(BUILD)/tests/$(1).log || { echo "FAIL: $(1): not reported: $$expected"; exit 1; }; \
done < $(3); \
echo "PASS: $(1): the check rejects $(4) for every expected reason"
endef

# Floorplan and scan check, and its bad case
FLOORPLAN_BAD   := $($(DESIGN)_FLOORPLAN_BAD)
FLOORPLAN_CHECK  = LIMITS=$(LIMITS) DEF_FILE=$(1) $(call run_openroad,scripts/check_floorplan.tcl)

.PHONY: check-floorplan check-floorplan-bad
check-floorplan: $(BUILD)/place.def $(LEF_FILES)
	$(call timed,check_floorplan,$(call FLOORPLAN_CHECK,$<))

check-floorplan-bad: $(LEF_FILES)
	@$(call expect_failure,floorplan_bad, \
	  $(if $(wildcard $(FLOORPLAN_BAD)/settings.tcl),SETTINGS=$(FLOORPLAN_BAD)/settings.tcl) \
	  $(call FLOORPLAN_CHECK,$(FLOORPLAN_BAD)/bad.def),$(FLOORPLAN_BAD)/expected.txt,the bad floorplan)

# Endpoint check of the floorplan on constraints that leave an endpoint unconstrained
ENDPOINTS_BAD := $($(DESIGN)_ENDPOINTS_BAD)
BAD_SDC_DIR   := $(BUILD)/tests/sdc

.PHONY: check-endpoints-bad
check-endpoints-bad: $(BUILD)/floorplan.odb
	rm -rf $(BAD_SDC_DIR)
	mkdir -p $(BAD_SDC_DIR)
	@changed=0; for file in $(SDC_SOURCES); do \
	  sed -f $(ENDPOINTS_BAD)/edit.sed $$file > $(BAD_SDC_DIR)/$$(basename $$file); \
	  cmp -s $$file $(BAD_SDC_DIR)/$$(basename $$file) || changed=$$((changed + 1)); \
	done; \
	if [ $$changed -eq 0 ]; then echo "FAIL: $(ENDPOINTS_BAD)/edit.sed changes none of $(SDC_SOURCES)"; exit 1; fi; \
	echo "$(ENDPOINTS_BAD)/edit.sed changed $$changed of the constraint files, in $(BAD_SDC_DIR)"
	@$(call expect_failure,endpoints_bad, \
	  SDC_FILE=$(BAD_SDC_DIR)/$(notdir $(SDC_FILE)) $(call run_pnr,scripts/check_endpoints.tcl), \
	  $(ENDPOINTS_BAD)/expected.txt,an unconstrained endpoint)

# Equivalence of the synthesized and the placed netlists with the RTL
.PHONY: equiv equiv-synth equiv-place equiv-mutant
equiv: equiv-synth equiv-place

equiv-synth: $(NETLIST)
	@( $(call run_equiv,synth,$(abspath $(NETLIST)),) ) 2>&1 | tee $(BUILD)/logs/equiv_synth.log

equiv-place: $(BUILD)/place.v
	@( $(call run_equiv,place,$(abspath $(BUILD)/place.v),$(SCAN_OUT)) ) 2>&1 | tee $(BUILD)/logs/equiv_place.log

equiv-mutant: $(NETLIST)
	mkdir -p $(BUILD)/mutant
	$(call mutate_netlist,$(NETLIST),$(BUILD)/mutant/netlist.v,$(word 1,$(MUTANT_SWAP)),$(word 2,$(MUTANT_SWAP)))
	@( $(call run_equiv,mutant,$(abspath $(BUILD)/mutant/netlist.v),) ) > $(BUILD)/logs/equiv_mutant.log 2>&1 \
	  && status=0 || status=$$?; \
	tail -5 $(BUILD)/logs/equiv_mutant.log; \
	if [ $$status -ne 1 ]; then echo "FAIL: the netlist with two outputs swapped ended with $$status, not as unequal (1)"; exit 1; fi; \
	echo "PASS: the netlist with two outputs swapped is found unequal"

# Sign-off of function: lock, design, bench and mutants by default
SIGNOFF_FUNCTION_CHECKS ?= lock,design,bench,mutants

.PHONY: signoff-function signoff-early
signoff-function:
	$(SIGNOFF) run signoff/$(DESIGN).toml --only $(SIGNOFF_FUNCTION_CHECKS) --out build/signoff/ci_$(DESIGN) -j $(THREADS)

# Early sign-off of the constraints and taps on the placed layout
signoff-early: $(BUILD)/place.def $($(DESIGN)_SIGNOFF_VIEWS)
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(BUILD)/place.def --out build/signoff/early_$(DESIGN) -j $(THREADS)

# Numerics model against its reference, and the tile testbench
.PHONY: model-check tile-bench
model-check:
	SIM_LINT="$(call run_lint,tc_model_check_tb,)" SIM_RUN="$(call run_sim,tc_model_check_tb,)" \
	  MODEL_BUILD=build/model_check PYTHON=$(PYTHON) tests/model/run_model_check.sh

TILE_TB_BUILD := build/tc_tile/bench
include tests/tile/tile.mk
include tests/regs/regs.mk

tile-bench: tile-test

# Every step of continuous integration
.PHONY: ci
ci:
	scripts/ci.sh

.PHONY: clean
clean:
	rm -rf $(BUILD)

include scripts/checks.mk
include scripts/netlist_run.mk
include scripts/timed_run.mk
include scripts/readback.mk
include scripts/power.mk
include scripts/power_estimate.mk

# Whole sign-off of every level, from the tile up, then the own checks of the routed layouts
# SIGNOFF_FLAGS=--release holds both runs to the release bars.
# The top's run reads the tile's passing run from its default folder, so the tile goes first.
.PHONY: signoff
signoff:
	$(MAKE) DESIGN=tc_tile gds
	$(MAKE) DESIGN=siegenite_tc gds
	$(MAKE) handoff handoff-readback
	$(SIGNOFF) run signoff/tc_tile.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	$(SIGNOFF) run signoff/siegenite_tc.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) checks CHECK_STAGE=final
	$(MAKE) check-flat-timing clock-report top-clock-report
