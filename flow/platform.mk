# ASAP7 VIEWS
# Read in place from the installed kit, in the order of VT_LIST: the first
# threshold gives the flops, tie cells and clock buffers.
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

VT_LIST ?= L R SL
PRIMARY_VT := $(firstword $(VT_LIST))

# CORNERS
# Synthesis and placement run at SS, 0.63 V, 100 C.
export CORNER ?= SS

vt_name = $(if $(filter L,$(1)),LVT,$(if $(filter R,$(1)),RVT,SLVT))
corner_libs = $(foreach vt,$(VT_LIST),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(call vt_name,$(vt))_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(call vt_name,$(vt))_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(call vt_name,$(vt))_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(call vt_name,$(vt))_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(call vt_name,$(vt))_$(1)_nldm_220123.lib)

export LIB_FILES := $(call corner_libs,$(CORNER))
export DFF_LIB_FILE := $(LIB_DIR)/asap7sc7p5t_SEQ_$(call vt_name,$(PRIMARY_VT))_$(CORNER)_nldm_220123.lib
export TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
export SC_LEFS := $(foreach vt,$(VT_LIST),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# MEMORIES
# Both macros ship only a typical view, which serves at every corner.
MACROS := fakeram_256x128 fakeregfile_128x64
export MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
export MACRO_LEFS := $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)

# CELL CHOICES
# DFFHQx4 has no scan twin, so flops map to DFFHQN and are swapped for SDFH
# after global placement.
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export TIE_HIGH := TIEHIx1_ASAP7_75t_$(PRIMARY_VT) H
export TIE_LOW := TIELOx1_ASAP7_75t_$(PRIMARY_VT) L
export TAP_CELL := TAPCELL_ASAP7_75t_$(PRIMARY_VT)
export ABC_DRIVER := BUFx2_ASAP7_75t_$(PRIMARY_VT)
export ABC_LOAD_FF := 3.898
export SET_RC_TCL := $(PLATFORM_DIR)/setRC.tcl
export TRACKS_TCL := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export SITE := asap7sc7p5t

# ROUTING AND FINISHING
export FILL_CELLS := $(foreach vt,$(VT_LIST),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
export CELL_GDS := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export PYTHON_EXE ?= /opt/eda/bin/python
