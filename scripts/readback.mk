# Readback of the hand-off views

# The views are read as they stand in READBACK_VIEWS, and a missing one fails the readback rather than
# start a layout run. Each step runs to its end even where one before it failed.
READBACK_VIEWS   ?= $(HANDOFF)
READBACK_DIR     ?= build/readback
READBACK_LEVELS  := tc_tile siegenite_tc
READBACK_CORNERS := ss tt ff
READBACK_MODES   := func shift
READBACK_LOGS     = $(READBACK_DIR)/logs
STA              ?= sta
READBACK_PYTHON  ?= $(or $(PYTHON_EXE),$(PYTHON))

# Frozen outlines, and the clock periods of each mode in ps, the time unit of the views
READBACK_OUTLINE_tc_tile      := 67.230 67.230
READBACK_OUTLINE_siegenite_tc := 295.488 355.050
READBACK_PERIODS_func  := core_clk=1111 fab_clk=2500
READBACK_PERIODS_shift := core_clk=10000 fab_clk=10000
readback_clocks = $(foreach clock,$($(1)_CLOCKS),$(filter $(clock)=%,$(READBACK_PERIODS_$(2))))

# Timing views of each mode: their corners, file suffix, and the ports that must have arcs to a clock
READBACK_CORNERS_func  := $(READBACK_CORNERS)
READBACK_CORNERS_shift := $(SHIFT_CORNERS)
READBACK_SUFFIX_shift  := _shift
READBACK_SCAN_shift    := scan_in* scan_out*

# Blocks inside each level, with their count
READBACK_BLOCKS_siegenite_tc := tc_tile
READBACK_BLOCK_COUNT_siegenite_tc := 16

READBACK_KIT_LIBS_ss := $(LIBS_SS_LVT)
READBACK_KIT_LIBS_tt := $(LIBS_TT_LVT)
READBACK_KIT_LIBS_ff := $(LIBS_FF_LVT)

# Lines that fail a step, and lines counted as warnings
READBACK_ERROR   := ^(FAIL|Error|ERROR|\[ERROR|Traceback)
READBACK_WARNING := ^(Warning|WARNING|\[WARNING)

run_sta = $(STA) -no_init -no_splash -threads $(THREADS) -exit $(1)
readback_view = $(READBACK_VIEWS)/$(1)/$(1)$(2)

# Run one step into its log and add its result to the summary: $(call readback_step,NAME,COMMAND)
# A step passes on exit status 0, a PASS line and no error line.
define readback_step
log=$(READBACK_LOGS)/$(1).log; start=$$(date +%s); \
( $(2) ) > $$log 2>&1 && status=0 || status=$$?; \
warnings=$$(grep -cE '$(READBACK_WARNING)' $$log || true); \
errors=$$(grep -cE '$(READBACK_ERROR)' $$log || true); \
grep -E '^(PASS|FAIL)' $$log | head -12 || true; \
if [ $$status -eq 0 ] && [ $$errors -eq 0 ] && grep -q '^PASS' $$log; then result=PASS; else result=FAIL; fi; \
printf '%s %-28s %4s s %3s warnings %3s errors, exit %s\n' $$result $(1) $$(( $$(date +%s) - start )) \
  $$warnings $$errors $$status | tee -a $(READBACK_DIR)/summary.txt
endef

# Sums and presence of every view
define readback_sums
cd $(READBACK_VIEWS) || exit 1; \
test -s SHA256SUMS || { echo "FAIL: sums: $(READBACK_VIEWS)/SHA256SUMS is missing"; exit 1; }; \
sha256sum --check SHA256SUMS 2>&1 | sed -n 's/^\(.*\): FAILED open.*/FAIL: sums: \1 is missing/p; s/^\(.*\): FAILED$$/FAIL: sums: \1 differs from SHA256SUMS/p'; \
sha256sum --check --quiet SHA256SUMS > /dev/null 2>&1 && echo "PASS: sums: $$(wc -l < SHA256SUMS) views as summed"
endef

define readback_present
missing=0; \
for level in $(READBACK_LEVELS); do \
  for view in .gds .lef .v .spef $(foreach mode,$(READBACK_MODES),$(foreach corner,$(READBACK_CORNERS_$(mode)), \
      _$(corner)$(READBACK_SUFFIX_$(mode)).lib)) $(foreach mode,$(MODES),_$(mode).sdc); do \
    test -s $(READBACK_VIEWS)/$$level/$$level$$view || { echo "FAIL: views: $$level/$$level$$view is missing or empty"; missing=1; }; \
  done; \
done; \
[ $$missing -eq 0 ] && echo "PASS: views: every view of $(READBACK_LEVELS) is present"
endef

# Wrapper and constraints of a chip around the level in one mode, from its Liberty and LEF:
# $(call readback_pins,LEVEL,MODE)
readback_pins = mkdir -p $(READBACK_DIR)/$(1) && $(PYTHON) scripts/readback_wrapper.py --cell $(1) \
  $(foreach corner,$(READBACK_CORNERS_$(2)),--liberty $(call readback_view,$(1),_$(corner)$(READBACK_SUFFIX_$(2)).lib)) \
  --lef $(call readback_view,$(1),.lef) $(addprefix --clock ,$(call readback_clocks,$(1),$(2))) \
  $(foreach pattern,$(READBACK_SCAN_$(2)),--clocked '$(pattern)') \
  --wrapper $(READBACK_DIR)/$(1)/chip$(READBACK_SUFFIX_$(2)).v \
  --constraints $(READBACK_DIR)/$(1)/chip$(READBACK_SUFFIX_$(2)).sdc

# $(call readback_timing,LEVEL,CORNER,MODE)
readback_timing = READBACK_LEVEL=$(1) READBACK_CORNER=$(2) READBACK_MODE=$(3) CELL_LIBS="$(READBACK_KIT_LIBS_$(2))" \
  MACRO_LIB=$(call readback_view,$(1),_$(2)$(READBACK_SUFFIX_$(3)).lib) \
  WRAPPER=$(READBACK_DIR)/$(1)/chip$(READBACK_SUFFIX_$(3)).v CHIP_SDC=$(READBACK_DIR)/$(1)/chip$(READBACK_SUFFIX_$(3)).sdc \
  READBACK_PERIODS="$(call readback_clocks,$(1),$(3))" READBACK_SCAN="$(READBACK_SCAN_$(3))" \
  $(call run_sta,scripts/readback_timing.tcl)

# $(call readback_routed,LEVEL,MODE)
readback_routed = READBACK_LEVEL=$(1) READBACK_MODE=$(2) CELL_LIBS="$(READBACK_KIT_LIBS_ss)" \
  BLOCK_LIBS="$(foreach block,$(READBACK_BLOCKS_$(1)),$(call readback_view,$(block),_ss.lib))" \
  BLOCKS="$(READBACK_BLOCKS_$(1))" BLOCK_COUNT=$(or $(READBACK_BLOCK_COUNT_$(1)),0) \
  NETLIST=$(call readback_view,$(1),.v) SPEF=$(call readback_view,$(1),.spef) \
  MODE_SDC=$(call readback_view,$(1),_$(2).sdc) $(call run_sta,scripts/readback_routed.tcl)

# $(call readback_physical,LEVEL)
readback_physical = READBACK_LEVEL=$(1) READBACK_OUTLINE="$(READBACK_OUTLINE_$(1))" TECH_LEF=$(TECH_LEF) \
  CELL_LEF=$(CELL_LEF_LVT) MACRO_LEF=$(call readback_view,$(1),.lef) MACRO_LIB=$(call readback_view,$(1),_ss.lib) \
  WRAPPER=$(READBACK_DIR)/$(1)/chip.v SITE=asap7sc7p5t $(call run_openroad,scripts/readback_physical.tcl)

# $(call readback_gds,LEVEL)
readback_gds = $(READBACK_PYTHON) scripts/readback_gds.py --gds $(call readback_view,$(1),.gds) --top $(1) \
  --outline $(READBACK_OUTLINE_$(1)) $(foreach block,$(READBACK_BLOCKS_$(1)), \
  --block $(block)=$(READBACK_BLOCK_COUNT_$(1)) --block-gds $(call readback_view,$(block),.gds) \
  --block-outline $(READBACK_OUTLINE_$(block)))

READBACK_SCRIPTS := scripts/readback.mk scripts/readback_wrapper.py scripts/readback_timing.tcl \
                    scripts/readback_routed.tcl scripts/readback_physical.tcl scripts/readback_gds.py

.PHONY: handoff-readback handoff-readback-bad
handoff-readback: $(READBACK_SCRIPTS)
	@echo "handoff-readback: views in $(READBACK_VIEWS), logs in $(READBACK_LOGS)"
	@rm -rf $(READBACK_DIR)
	@mkdir -p $(READBACK_LOGS)
	@$(call readback_step,sums,$(readback_sums))
	@$(call readback_step,views,$(readback_present))
	@$(foreach mode,$(READBACK_MODES),$(foreach level,$(READBACK_LEVELS), \
	  $(call readback_step,pins_$(level)$(READBACK_SUFFIX_$(mode)),$(call readback_pins,$(level),$(mode)));))
	@$(foreach mode,$(READBACK_MODES),$(foreach level,$(READBACK_LEVELS),$(foreach corner,$(READBACK_CORNERS_$(mode)), \
	  $(call readback_step,timing_$(level)_$(corner)$(READBACK_SUFFIX_$(mode)),$(call readback_timing,$(level),$(corner),$(mode)));)))
	@$(foreach level,$(READBACK_LEVELS),$(foreach mode,$(MODES), \
	  $(call readback_step,routed_$(level)_$(mode),$(call readback_routed,$(level),$(mode)));))
	@$(foreach level,$(READBACK_LEVELS),$(call readback_step,physical_$(level),$(call readback_physical,$(level)));)
	@$(foreach level,$(READBACK_LEVELS),$(call readback_step,gds_$(level),$(call readback_gds,$(level)));)
	@echo "warnings by message, counted over every log:"
	@grep -hE '$(READBACK_WARNING)' $(READBACK_LOGS)/*.log | sed -E 's/line [0-9]+/line N/' | sort | uniq -c \
	  | sort -rn | tee $(READBACK_DIR)/warnings.txt || true
	@steps=$$(wc -l < $(READBACK_DIR)/summary.txt); failed=$$(grep -c '^FAIL' $(READBACK_DIR)/summary.txt || true); \
	warnings=$$(awk '{ total += $$5 } END { print total + 0 }' $(READBACK_DIR)/summary.txt); \
	if [ $$failed -ne 0 ]; then echo "FAIL: handoff-readback: $$failed of $$steps steps failed, $$warnings warnings"; exit 1; fi; \
	echo "PASS: handoff-readback: $$steps steps, $$warnings warnings, summary in $(READBACK_DIR)/summary.txt"

# Views with a Liberty file cut short, a LEF whose macro is renamed, wires with one net taken out and a
# shift view that lost the arcs of one scan input
READBACK_BAD     := tests/cases/handoff_readback_bad
READBACK_BAD_DIR := $(CHECK_CASES)/handoff_readback_bad

handoff-readback-bad: $(READBACK_SCRIPTS) $(wildcard $(READBACK_BAD)/*)
	@rm -rf $(READBACK_BAD_DIR)
	@$(PYTHON) $(READBACK_BAD)/make_bad.py --views $(READBACK_VIEWS) --out $(READBACK_BAD_DIR)/views
	@$(call check_rejects,handoff_readback_bad, \
	  $(MAKE) --no-print-directory handoff-readback READBACK_VIEWS=$(READBACK_BAD_DIR)/views \
	  READBACK_DIR=$(READBACK_BAD_DIR)/readback,$(READBACK_BAD)/expected.txt)
