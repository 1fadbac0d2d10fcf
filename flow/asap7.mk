PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# libraries
# LVT comes first: synthesis takes its flops and the tree its buffers from it.
VT_FLAVORS := L SL
vt_libs = $(foreach vt,$(VT_FLAVORS),$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_$(1)_nldm_*.lib*)))
SS_LIB_FILES := $(call vt_libs,SS)
FF_LIB_FILES := $(call vt_libs,FF)
TT_LIB_FILES := $(call vt_libs,TT)
DFF_LIB_FILE := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
SC_LEF_FILES := $(foreach vt,$(VT_FLAVORS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# cell choice
# DFFHQx4 has no scan twin, so every flop is mapped to DFFHQN and later
# swapped for SDFH. The x1p and xp cells are kept out to ease routing.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL*
SYNTH_DONT_USE_CELLS := $(DONT_USE_CELLS) SDF* ICG*
TIE_HI_CELL := TIEHIx1_ASAP7_75t_L H
TIE_LO_CELL := TIELOx1_ASAP7_75t_L L
TAP_CELL := TAPCELL_ASAP7_75t_L
HOLD_BUFFER_CELL := BUFx2_ASAP7_75t_L
FILL_CELLS := FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L

# rows and tracks
SITE := asap7sc7p5t
ROW_HEIGHT := 0.270
SITE_WIDTH := 0.054
MAKE_TRACKS_TCL := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
SET_RC_TCL := $(PLATFORM_DIR)/setRC.tcl
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
KLAYOUT_PROPERTIES := $(PLATFORM_DIR)/KLayout/asap7.lyp
GDS_FILES := $(foreach vt,$(VT_FLAVORS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
