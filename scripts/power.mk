# Power breakdown of a sign-off run

# Inputs of the sign-off power check, and the routed netlist
BREAKDOWN_SIGNOFF   ?= build/signoff/$(DESIGN)
BREAKDOWN_INSTANCES ?= $(BREAKDOWN_SIGNOFF)/power/instances.tsv
BREAKDOWN_REPORT    ?= $(BREAKDOWN_SIGNOFF)/report.json
BREAKDOWN_ODB       ?= $(BREAKDOWN_SIGNOFF)/layout/final.odb
BREAKDOWN_SPEF      ?= $(BREAKDOWN_SIGNOFF)/parasitics/TT.spef
BREAKDOWN_ACTIVITY  ?= $(BREAKDOWN_SIGNOFF)/activity/activity.tcl
BREAKDOWN_PORTS     ?= $(BREAKDOWN_SIGNOFF)/power/ports.sdc
BREAKDOWN_NETLIST   ?= build/$(DESIGN)/final.v
BREAKDOWN_DIR       ?= build/power/$(DESIGN)

# Liberty of the check: the kit's RVT and LVT cells at TT, and the tile's model at the top
BREAKDOWN_MACRO_LIBS_siegenite_tc = $(BREAKDOWN_SIGNOFF)/power/macro0.lib
BREAKDOWN_LIBS ?= $(call kit_libs,RVT,TT) $(call kit_libs,LVT,TT) $(BREAKDOWN_MACRO_LIBS_$(DESIGN))

BREAKDOWN_BAD := tests/cases/power_breakdown_bad

# The Liberty readers' warnings on the kit are left in the log only.
BREAKDOWN_NOISE := STA-1212|ORD-2056|^  [A-Za-z0-9]+_ASAP7_75t_[LRS]+$$

.PHONY: power-breakdown power-breakdown-bad

# Run the clock split of the registers, then the breakdown
power-breakdown:
	@mkdir -p $(BREAKDOWN_DIR)
	@start=$$(date +%s); \
	LEVEL=$(DESIGN) OUT_FILE=$(BREAKDOWN_DIR)/clock_split.tsv ODB=$(BREAKDOWN_ODB) SPEF=$(BREAKDOWN_SPEF) \
	  PORTS_SDC=$(BREAKDOWN_PORTS) ACTIVITY=$(BREAKDOWN_ACTIVITY) LIBS="$(BREAKDOWN_LIBS)" \
	  $(call run_openroad,scripts/power_clock_split.tcl) 2>&1 | tee $(BREAKDOWN_DIR)/clock_split.log \
	  | grep --line-buffered -vE '$(BREAKDOWN_NOISE)'; \
	grep -q '^PASS: power_clock_split' $(BREAKDOWN_DIR)/clock_split.log || { echo "FAIL: power-breakdown: the clock split did not finish"; exit 1; }; \
	$(PYTHON) scripts/power_breakdown.py --level $(DESIGN) --instances $(BREAKDOWN_INSTANCES) \
	  --clock-split $(BREAKDOWN_DIR)/clock_split.tsv --report $(BREAKDOWN_REPORT) --netlist $(BREAKDOWN_NETLIST) \
	  --liberty $(BREAKDOWN_LIBS) --out-dir $(BREAKDOWN_DIR) 2>&1 | tee $(BREAKDOWN_DIR)/breakdown.log; \
	echo "power-breakdown of $(DESIGN) took $$(( $$(date +%s) - start )) s, tables in $(BREAKDOWN_DIR)"

# Feed the breakdown a cut table, a netlist that it cannot follow and a report without figures
power-breakdown-bad:
	@$(call check_rejects,power_breakdown_bad,$(PYTHON) scripts/power_breakdown.py --level tc_tile \
	  --instances $(BREAKDOWN_BAD)/instances.tsv --clock-split $(BREAKDOWN_BAD)/clock_split.tsv \
	  --report $(BREAKDOWN_BAD)/report.json --netlist $(BREAKDOWN_BAD)/netlist.v --liberty $(BREAKDOWN_LIBS) \
	  --out-dir $(CHECK_CASES)/power_breakdown_bad,$(BREAKDOWN_BAD)/expected.txt)
