# ASAP7 views, taken from the installed platform where they lie

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR       = $(PLATFORM_DIR)/lib/NLDM

TECH_LEF   = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS  = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TRACKS_TCL = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
RC_TCL     = $(PLATFORM_DIR)/setRC.tcl

# One Liberty set a corner, in the order of VT_LIST; the first Vt named comes first
VT_TAGS = $(patsubst %VT,%,$(VT_LIST))
corner_libs = $(foreach vt,$(VT_LIST), \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)

LIBS_SS = $(call corner_libs,SS)
LIBS_TT = $(call corner_libs,TT)
LIBS_FF = $(call corner_libs,FF)

# Physical cells
PLACE_SITE = asap7sc7p5t
TAP_CELL   = TAPCELL_ASAP7_75t_$(word 1,$(VT_TAGS))
TIE_LOW    = TIELOx1_ASAP7_75t_$(word 1,$(VT_TAGS)) L
TIE_HIGH   = TIEHIx1_ASAP7_75t_$(word 1,$(VT_TAGS)) H
