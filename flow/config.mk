# PLATFORM
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

# Threshold flavours in use, first one gives flops and clock buffers
VTS ?= LVT RVT SLVT

TECH_LEF  := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO     := fakeregfile_128x64
MACRO_LEF := $(LEF_DIR)/$(MACRO).lef
MACRO_LIB := $(LIB_DIR)/$(MACRO).lib

# LIBERTY BY CORNER
lib_set = $(foreach vt,$(VTS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

LIBS_SS := $(call lib_set,SS)
LIBS_TT := $(call lib_set,TT)
LIBS_FF := $(call lib_set,FF)

# LAYOUT
PLACE_SITE   := asap7sc7p5t
TAP_CELL     := TAPCELL_ASAP7_75t_R
TAP_DISTANCE := 25
TRACKS_TCL   := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
RC_TCL       := $(PLATFORM_DIR)/setRC.tcl
EXTRACTION_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_DIR      := $(PLATFORM_DIR)/gds
