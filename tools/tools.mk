# Tools and kit

# Tool commands
SYNTH     ?= gatesyn
PNR       ?= laypnr
SIM       ?= poppy
EQUIV     ?= eqcheck
VERILATOR ?= verilator
OPENROAD  ?= openroad
KLAYOUT   ?= klayout
SIGNOFF   ?= signoff
PYTHON    ?= python3

# Versions, which the stages' input sums hold
TOOL_VERSIONS := $(shell $(SYNTH) --version 2>/dev/null | head -1; $(PNR) --version 2>/dev/null | head -1)

# Threads for every run
THREADS ?= 4

# Kit
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEF_LVT := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
CELL_LEF_SLVT := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
TRACKS_TCL   := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
WIRE_RC_TCL  := $(PLATFORM_DIR)/setRC.tcl
SDC_INCLUDE_DIR ?= /opt/signoff

# Liberty of one threshold at one corner: $(call kit_libs,LVT,SS)
kit_libs = $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib \
           $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
           $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
           $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
           $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz

LIBS_SS_LVT  := $(call kit_libs,LVT,SS)
LIBS_SS_SLVT := $(call kit_libs,SLVT,SS)
LIBS_TT_LVT  := $(call kit_libs,LVT,TT)
LIBS_FF_LVT  := $(call kit_libs,LVT,FF)
LIBS_FF_SLVT := $(call kit_libs,SLVT,FF)

# Synthesis maps to LVT at the slow corner
SYNTH_LIBS := $(LIBS_SS_LVT)

# Cells that neither synthesis nor repair may pick
# DFFHQx4 and the flops without a scan twin are barred, so that every flop can become an SDFH.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# Run synthesis of $(DESIGN) into $(SYNTH_DIR)
run_synth = $(SYNTH) tools/synth.tcl

# Run one layout script: $(call run_pnr,SCRIPT)
run_pnr = $(PNR) -no_init -no_splash -threads $(THREADS) -exit $(1)

# Run an open-tool script, such as the picture or the floorplan check
run_openroad = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit $(1)

include tools/eqcheck/eqcheck.mk
