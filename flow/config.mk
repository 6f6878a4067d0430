# PLATFORM
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

# Flops, ties and port buffers take the first flavour. The mapper may use all
# three, and the reports count the SLVT share against its 32% ceiling.
VT_LIST  := LVT RVT SLVT
export VT_FIRST := L

vt_tag     = $(patsubst %VT,%,$(1))
corner_lib = $(foreach vt,$(VT_LIST),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

export SS_LIBS     := $(call corner_lib,SS)
export FF_LIBS     := $(call corner_lib,FF)
export MACRO_LIB   := $(LIB_DIR)/fakeram_256x64.lib
export TECH_LEF    := $(LEF_DIR)/asap7_tech_1x_201209.lef
export CELL_LEFS   := $(foreach vt,$(VT_LIST),$(LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
export MACRO_LEF   := $(LEF_DIR)/fakeram_256x64.lef
export TRACKS_TCL  := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export RC_TCL      := $(PLATFORM_DIR)/setRC.tcl

# SYNTHESIS
export SYNTH_PERIOD_PS := 941
export DFF_LIB         := $(LIB_DIR)/asap7sc7p5t_SEQ_$(word 1,$(VT_LIST))_SS_nldm_220123.lib
export TIE_HI          := TIEHIx1_ASAP7_75t_$(VT_FIRST) H
export TIE_LO          := TIELOx1_ASAP7_75t_$(VT_FIRST) L
export PASS_BUFFER     := BUFx2_ASAP7_75t_$(VT_FIRST) A Y
# Every flop maps to DFFHQNx1, the one size with a scan twin of the same footprint
# class. DFFHQx4 has no scan twin at all.
export DONT_USE        := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* \
                          DFFLQ* DFFASR* DHL* DLL*

# FLOORPLAN
# The core was sized at RTL freeze for 56% utilization by the first synthesis,
# 1.4:1 on the macro grid, and keeps that size through later RTL changes.
export UTILIZATION  := 0.56
export ASPECT       := 1.4
export CORE_WIDTH   := 209.52
export CORE_HEIGHT  := 149.04
export CORE_MARGIN  := 2.16
export MACRO_GRID   := 2.16
export CHANNEL      := 14.04
export WEST_BAND    := 8.64
export MACRO_HALO   := 1.08
export TAP_CELL     := TAPCELL_ASAP7_75t_$(VT_FIRST)
export TAP_DISTANCE := 25

# PINS
export PIN_LAYER_H := M4
export PIN_LAYER_V := M5

# POWER GRID
export BUMP_PITCH := 50.0

# SCAN
export SCAN_CHAINS := 8

# PLACEMENT
export PLACE_DENSITY  := 0.62
export SETUP_MARGIN   := 0
export MIN_LAYER      := M2
export MAX_LAYER      := M7
