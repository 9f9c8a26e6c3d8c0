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
siegenite_tc_LAYOUT_EXTRA := flow/top/geometry.tcl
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
tile-views: $(TILE_LEF) $(TILE_LIB_SS) $(TILE_LIB_TT) $(TILE_LIB_FF)

$(TILE_SUM): $(TILE_DB) $(TILE_SDC) $(RCX_RULES) FORCE
	@$(call content_sum,$(TILE_DB) $(TILE_SDC) $(RCX_RULES),tc_tile $(TOOL_VERSIONS),$@)

# Write each corner's timing view in a session of its own, the abstract with the slow one
TILE_CORNER_LIBS_ss := $(LIBS_SS_LVT)
TILE_CORNER_LIBS_tt := $(LIBS_TT_LVT)
TILE_CORNER_LIBS_ff := $(LIBS_FF_LVT)
TILE_VIEW = mkdir -p $(TILE_VIEWS)/logs; \
  VIEW_DIR=$(TILE_VIEWS) VIEW_CORNER=$(1) TILE_DB=$(TILE_DB) TILE_SDC=$(tc_tile_SDC) LIB_FILES="$(TILE_CORNER_LIBS_$(1))" \
  $(call run_pnr,flow/top/tile_views.tcl) 2>&1 | tee $(TILE_VIEWS)/logs/views_$(1).log

$(TILE_LEF) $(TILE_LIB_SS) &: $(TILE_SUM) flow/top/tile_views.tcl
	$(call TILE_VIEW,ss)

$(TILE_VIEWS)/tc_tile_%.lib: $(TILE_SUM) flow/top/tile_views.tcl
	$(call TILE_VIEW,$*)
