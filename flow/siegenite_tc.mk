# Top level

# Tile views
# They come from the tile's final routed database, which the tile's own rules bring up to date first.
TILE_DB     := build/tc_tile/final.odb
TILE_GDS    := build/tc_tile/final.gds
TILE_VIEWS  := build/tile_views
TILE_LEF    := $(TILE_VIEWS)/tc_tile.lef
TILE_LIB_SS := $(TILE_VIEWS)/tc_tile_ss.lib
TILE_LIB_TT := $(TILE_VIEWS)/tc_tile_tt.lib
TILE_LIB_FF := $(TILE_VIEWS)/tc_tile_ff.lib
SHIFT_CORNERS := ss ff
TILE_SHIFT_LIBS := $(foreach corner,$(SHIFT_CORNERS),$(TILE_VIEWS)/tc_tile_$(corner)_shift.lib)
TILE_SDC    := $(wildcard constraints/tc_tile_*.sdc)
TILE_SUM    := $(TILE_VIEWS)/sums/tile_db.sha256

# Top
siegenite_tc_RTL        := $(addprefix rtl/,tc_clock_gate.sv tc_sync.sv tc_reset_sync.sv tc_operand_bcast.sv \
                             tc_sequencer.sv tc_result_drain.sv tc_ahb_regs.sv tc_l2_pass.sv tc_tile.sv siegenite_tc.sv)
siegenite_tc_SDC        := constraints/siegenite_tc_func.sdc
siegenite_tc_BLACKBOXES := tc_tile
siegenite_tc_MACRO_LIBS := $(TILE_LIB_SS)
siegenite_tc_MACRO_LIBS_FF := $(TILE_LIB_FF)
siegenite_tc_MACRO_LEFS := $(TILE_LEF)
siegenite_tc_CLOCKS     := core_clk fab_clk
siegenite_tc_SCRIPT_DIR := flow/top
siegenite_tc_OWN_STAGES := floorplan pins
siegenite_tc_LAYOUT_EXTRA := flow/top/geometry.tcl flow/top/clock_gates.tcl
siegenite_tc_PICTURE    := flow/top/picture.tcl
siegenite_tc_PICTURE_ENV := SPINE_IMAGE_FILE=build/siegenite_tc/place_spine.png
siegenite_tc_SIGNOFF_VIEWS := $(TILE_LEF) $(TILE_LIB_SS) $(TILE_LIB_TT) $(TILE_LIB_FF)
siegenite_tc_BLOCK_GDS  := $(TILE_GDS)
siegenite_tc_FLOORPLAN_BAD := tests/cases/floorplan_top_bad
siegenite_tc_ENDPOINTS_BAD := tests/cases/endpoints_top_bad

# Top targets, each the level's own target under DESIGN=siegenite_tc
TOP_TARGETS := $(addprefix top-,synth floorplan pins pdn scan-swap place-global scan-stitch place picture \
                 cts route-global route-detail final gds check-floorplan check-floorplan-bad check-endpoints-bad \
                 signoff-early clean)

.PHONY: $(TOP_TARGETS)
$(TOP_TARGETS): top-%:
	$(MAKE) DESIGN=siegenite_tc $*

# Bring the routed tile and its GDS up to date with the tile's own rules
ifneq ($(DESIGN),tc_tile)
$(TILE_DB): FORCE
	$(MAKE) DESIGN=tc_tile final

$(TILE_GDS): $(TILE_DB)
	$(MAKE) DESIGN=tc_tile gds
endif

.PHONY: tile-views
tile-views: $(TILE_LEF) $(TILE_LIB_SS) $(TILE_LIB_TT) $(TILE_LIB_FF) $(TILE_SHIFT_LIBS)

$(TILE_SUM): $(TILE_DB) $(TILE_SDC) $(RCX_RULES) FORCE
	@$(call content_sum,$(TILE_DB) $(TILE_SDC) $(RCX_RULES),tc_tile $(TOOL_VERSIONS),$@)

# Write each corner's timing view in a session of its own, the abstract with the slow one
# $(call TILE_VIEW,CORNER,SDC,MODE), with MODE empty for the functional views
TILE_CORNER_LIBS_ss := $(LIBS_SS_LVT)
TILE_CORNER_LIBS_tt := $(LIBS_TT_LVT)
TILE_CORNER_LIBS_ff := $(LIBS_FF_LVT)
TILE_VIEW = mkdir -p $(TILE_VIEWS)/logs; \
  VIEW_NAME=tc_tile VIEW_DIR=$(TILE_VIEWS) VIEW_CORNER=$(1) VIEW_DB=$(TILE_DB) VIEW_SDC=$(2) VIEW_MODE=$(3) \
  LIB_FILES="$(TILE_CORNER_LIBS_$(1))" $(call run_pnr,flow/views.tcl) 2>&1 | tee $(TILE_VIEWS)/logs/views_$(1)$(3).log

$(TILE_LEF) $(TILE_LIB_SS) &: $(TILE_SUM) flow/views.tcl
	$(call TILE_VIEW,ss,$(tc_tile_SDC))

$(TILE_VIEWS)/tc_tile_%.lib: $(TILE_SUM) flow/views.tcl
	$(call TILE_VIEW,$*,$(tc_tile_SDC))

# Shift-mode views read the wires that the functional view of their corner extracted
$(TILE_VIEWS)/tc_tile_%_shift.lib: $(TILE_VIEWS)/tc_tile_%.lib $(TILE_SUM) flow/views.tcl
	$(call TILE_VIEW,$*,constraints/tc_tile_shift.sdc,shift)

# Hand-off views of both levels
# Each level gets its GDS, abstract, timing views at SS, TT and FF, shift-mode timing views at SS and
# FF, routed netlist, extracted wires and the constraints of each mode as its routed database reads them.
HANDOFF    := build/handoff
TOP_DB     := build/siegenite_tc/final.odb
TOP_VIEWS  := $(HANDOFF)/siegenite_tc
TOP_SUM    := $(TOP_VIEWS)/sums/top_db.sha256
MODES      := func shift
SHIFT_VIEWS := $(foreach corner,$(SHIFT_CORNERS),_$(corner)_shift.lib)
TOP_CORNER_LIBS = $(TILE_CORNER_LIBS_$(1)) $(TILE_VIEWS)/tc_tile_$(1)$(2).lib
# $(call TOP_VIEW,CORNER,SDC,MODE,TILE_VIEW_SUFFIX)
TOP_VIEW = mkdir -p $(TOP_VIEWS)/logs; \
  VIEW_NAME=siegenite_tc VIEW_DIR=$(TOP_VIEWS) VIEW_CORNER=$(1) VIEW_DB=$(TOP_DB) VIEW_SDC=$(2) VIEW_MODE=$(3) \
  LIB_FILES="$(call TOP_CORNER_LIBS,$(if $(filter sdc,$(1)),ss,$(1)),$(4))" $(call run_pnr,flow/views.tcl) 2>&1 | \
  tee $(TOP_VIEWS)/logs/views_$(1)$(3).log

ifneq ($(DESIGN),siegenite_tc)
$(TOP_DB): FORCE
	$(MAKE) DESIGN=siegenite_tc final
endif

$(TOP_SUM): $(TOP_DB) $(siegenite_tc_SDC) $(RCX_RULES) $(TILE_LIB_SS) $(TILE_LIB_TT) $(TILE_LIB_FF) FORCE
	@$(call content_sum,$(TOP_DB) $(siegenite_tc_SDC) $(RCX_RULES) $(TILE_LIB_SS) $(TILE_LIB_TT) $(TILE_LIB_FF),\
	  siegenite_tc $(TOOL_VERSIONS),$@)

$(TOP_VIEWS)/siegenite_tc.lef $(TOP_VIEWS)/siegenite_tc_ss.lib &: $(TOP_SUM) flow/views.tcl
	$(call TOP_VIEW,ss,$(siegenite_tc_SDC))

$(TOP_VIEWS)/siegenite_tc_%.lib: $(TOP_SUM) flow/views.tcl
	$(call TOP_VIEW,$*,$(siegenite_tc_SDC))

# Time the tiles through their own shift views of the same corner
$(TOP_VIEWS)/siegenite_tc_%_shift.lib: $(TOP_VIEWS)/siegenite_tc_%.lib $(TILE_VIEWS)/tc_tile_%_shift.lib $(TOP_SUM) \
                                       constraints/siegenite_tc_shift.sdc constraints/siegenite_tc_common.sdc flow/views.tcl
	$(call TOP_VIEW,$*,constraints/siegenite_tc_shift.sdc,shift,_shift)

$(TOP_VIEWS)/siegenite_tc_%.sdc: $(TOP_SUM) constraints/siegenite_tc_%.sdc constraints/siegenite_tc_common.sdc flow/views.tcl
	$(call TOP_VIEW,sdc,constraints/siegenite_tc_$*.sdc,$*)

TILE_HANDOFF := $(HANDOFF)/tc_tile

$(TILE_HANDOFF)/tc_tile_%.sdc: $(TILE_SUM) constraints/tc_tile_%.sdc constraints/tc_tile_common.sdc flow/views.tcl
	mkdir -p $(TILE_HANDOFF)/logs
	VIEW_NAME=tc_tile VIEW_DIR=$(TILE_HANDOFF) VIEW_CORNER=sdc VIEW_DB=$(TILE_DB) VIEW_SDC=constraints/tc_tile_$*.sdc \
	  VIEW_MODE=$* LIB_FILES="$(LIBS_SS_LVT)" $(call run_pnr,flow/views.tcl) 2>&1 | tee $(TILE_HANDOFF)/logs/views_sdc$*.log

.PHONY: handoff
handoff: $(TILE_VIEWS)/tc_tile.lef $(addprefix $(TILE_VIEWS)/tc_tile_,ss.lib tt.lib ff.lib) $(TILE_SHIFT_LIBS) \
         $(addprefix $(TILE_HANDOFF)/tc_tile_,$(addsuffix .sdc,$(MODES))) \
         $(TOP_VIEWS)/siegenite_tc.lef $(addprefix $(TOP_VIEWS)/siegenite_tc_,ss.lib tt.lib ff.lib) \
         $(addprefix $(TOP_VIEWS)/siegenite_tc,$(SHIFT_VIEWS)) \
         $(addprefix $(TOP_VIEWS)/siegenite_tc_,$(addsuffix .sdc,$(MODES)))
	$(MAKE) DESIGN=tc_tile gds
	$(MAKE) DESIGN=siegenite_tc gds
	cp build/tc_tile/final.gds $(TILE_HANDOFF)/tc_tile.gds
	cp build/tc_tile/final.v $(TILE_HANDOFF)/tc_tile.v
	cp $(TILE_VIEWS)/tc_tile.lef $(TILE_VIEWS)/tc_tile_ss.lib $(TILE_VIEWS)/tc_tile_tt.lib $(TILE_VIEWS)/tc_tile_ff.lib \
	  $(TILE_SHIFT_LIBS) $(TILE_VIEWS)/tc_tile_ss.spef $(TILE_HANDOFF)/
	mv $(TILE_HANDOFF)/tc_tile_ss.spef $(TILE_HANDOFF)/tc_tile.spef
	cp build/siegenite_tc/final.gds $(TOP_VIEWS)/siegenite_tc.gds
	cp build/siegenite_tc/final.v $(TOP_VIEWS)/siegenite_tc.v
	cp $(TOP_VIEWS)/siegenite_tc_ss.spef $(TOP_VIEWS)/siegenite_tc.spef
	@cd $(HANDOFF) && for level in tc_tile siegenite_tc; do \
	  for view in .gds .lef .v .spef _ss.lib _tt.lib _ff.lib $(SHIFT_VIEWS) $(addprefix _,$(addsuffix .sdc,$(MODES))); do \
	    test -s $$level/$$level$$view || { echo "FAIL: handoff: $$level/$$level$$view is missing or empty"; exit 1; }; \
	  done; done; sha256sum */*.gds */*.lef */*.v */*.spef */*.lib */*.sdc > SHA256SUMS
	@echo "handoff: every view of both levels in $(HANDOFF), sums in $(HANDOFF)/SHA256SUMS"
