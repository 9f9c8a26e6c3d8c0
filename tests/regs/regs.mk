# Register block testbench

ifndef SIM
$(error tests/regs/regs.mk takes SIM from tools/tools.mk)
endif
ifndef run_sim
include tools/sim.mk
endif

REGS_TB_BUILD ?= build/regs/bench
REGS_TB_SEED  ?= 1
REGS_TB_ARGS  ?=
REGS_TB_FILES := rtl/tc_sync.sv rtl/tc_ahb_regs.sv tests/regs/tc_ahb_regs_tb.sv

# Compile and run in one go in the build folder, keeping the log
.PHONY: regs-bench
regs-bench: $(REGS_TB_FILES) tests/regs/regs.mk
	@echo "regs-bench: seed $(REGS_TB_SEED), log in $(REGS_TB_BUILD)/regs_bench.log"
	@mkdir -p $(REGS_TB_BUILD)
	set -o pipefail; cd $(REGS_TB_BUILD) && \
	  $(call run_sim,tc_ahb_regs_tb,$(addprefix $(CURDIR)/,$(REGS_TB_FILES)) +seed=$(REGS_TB_SEED) $(REGS_TB_ARGS)) 2>&1 \
	  | tee regs_bench.log

# Bad cases: the bench must fail on each faulty register block of tests/cases/regs_bench_bad, a sed edit
# of its RTL, and report every line of expected.txt and of the case's own NAME.expected.txt. Each runs in
# a folder of its own.
REGS_BAD_DIR   := tests/cases/regs_bench_bad
REGS_BAD_EDITS := $(wildcard $(REGS_BAD_DIR)/*.sed)
REGS_BAD_BUILD ?= build/regs/bench_bad

REGS_BAD_CASES := $(addprefix regs-bench-bad-,$(basename $(notdir $(REGS_BAD_EDITS))))

.PHONY: regs-bench-bad $(REGS_BAD_CASES)
regs-bench-bad: $(REGS_BAD_CASES)
	@if [ -z "$(REGS_BAD_EDITS)" ]; then echo "FAIL: no bad case in $(REGS_BAD_DIR)"; exit 1; fi

# Keep the logs of expect_failure in build/regs/tests rather than in the level's build folder
$(REGS_BAD_CASES): BUILD := build/regs

$(REGS_BAD_CASES): regs-bench-bad-%: $(REGS_BAD_DIR)/%.sed $(REGS_BAD_DIR)/%.expected.txt $(REGS_BAD_DIR)/expected.txt \
                  $(REGS_TB_FILES) tests/regs/regs.mk
	@mkdir -p $(REGS_BAD_BUILD)/$*
	@cat $(REGS_BAD_DIR)/expected.txt $(REGS_BAD_DIR)/$*.expected.txt > $(REGS_BAD_BUILD)/$*/expected.txt
	@sed -f $< rtl/tc_ahb_regs.sv > $(REGS_BAD_BUILD)/$*/tc_ahb_regs.sv
	@if cmp -s rtl/tc_ahb_regs.sv $(REGS_BAD_BUILD)/$*/tc_ahb_regs.sv; then echo "FAIL: $< leaves rtl/tc_ahb_regs.sv as it is"; exit 1; fi
	@diff rtl/tc_ahb_regs.sv $(REGS_BAD_BUILD)/$*/tc_ahb_regs.sv || true
	@$(call expect_failure,regs_bench_bad_$*, \
	  cd $(REGS_BAD_BUILD)/$* && $(call run_sim,tc_ahb_regs_tb,$(addprefix $(CURDIR)/,$(patsubst rtl/tc_ahb_regs.sv,$(REGS_BAD_BUILD)/$*/tc_ahb_regs.sv,$(REGS_TB_FILES))) +seed=$(REGS_TB_SEED)), \
	  $(REGS_BAD_BUILD)/$*/expected.txt,the register block with $*)
