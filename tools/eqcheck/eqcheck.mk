# Equivalence jobs

EQUIV_BUDGET ?= 1800
EQUIV_IGNORED ?= TAPCELL_ASAP7_75t_L

empty :=
space := $(empty) $(empty)
comma := ,
yaml_list = $(subst $(space),$(comma) ,$(strip $(patsubst %,'%',$(1))))

# Prove a netlist against the RTL: $(call run_equiv,JOB,NETLIST,REMOVED PORTS)
# The checker refuses paths through links and inputs in its own folder, so the job runs in the
# real folder of the build, with its inputs one folder below.
define run_equiv
job=$$(realpath -m $(BUILD)/equiv/$(1)); rm -rf $$job; mkdir -p $$job/in; \
echo "equiv $(1): reference from the RTL"; \
$(SYNTH) ref --top $(DESIGN) --threads $(THREADS) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
  $(foreach box,$(BLACKBOXES),--blackbox $(box)) $(foreach port,$(3),--remove-port $(port)) \
  -o $$job/in/ref.v --findings $$job/in/ref.found $(RTL_FILES); \
if grep -qE '^(stop|z) ' $$job/in/ref.found; then echo "equiv $(1): the reference stops or holds z"; exit 1; fi; \
golden_x=free; \
if grep -qE '^(x|undriven|full_case|parallel_case) ' $$job/in/ref.found; then \
  golden_x=dont_care; echo "equiv $(1): the RTL leaves values open, so an x of the RTL may take any value"; fi; \
$(PYTHON) tools/eqcheck/remove_ports.py $(2) $$job/in/net.v $(DESIGN) $(3); \
cp -r $(SYNTH_DIR)/stages $$job/in/st; \
sed -e "s|@TOP@|$(DESIGN)|" -e "s|@LIBS@|$(call yaml_list,$(SYNTH_LIBS))|" -e "s|@GOLDEN_X@|$$golden_x|" \
  -e "s|@CLOCKS@|$(call yaml_list,$(CLOCKS))|" -e "s|@CONSTANTS@|$(foreach port,$(SCAN_ENABLE),$(port): 0)|" \
  -e "s|@IGNORED@|$(call yaml_list,$(EQUIV_IGNORED))|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" \
  -e "s|@THREADS@|$(THREADS)|" -e "s|@EXTRA@|$(if $(word 2,$(CLOCKS)),control_rule: off)|" \
  tools/eqcheck/job.yaml.in > $$job/job.yaml; \
echo "equiv $(1): $(2) against the RTL in $$job"; \
cd $$job && $(EQUIV) --config job.yaml
endef

# Swap two output bits, for a job that must fail: $(call mutate_netlist,NETLIST,COPY,BIT,OTHER BIT)
define mutate_netlist
perl -pe 's/\Q$(3)\E(?![0-9])/\x00/g; s/\Q$(4)\E(?![0-9])/$(3)/g; s/\x00/$(4)/g' $(1) > $(2); \
if cmp -s $(1) $(2); then echo "equiv: $(3) is not in $(1)"; exit 1; fi
endef
