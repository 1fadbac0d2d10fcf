# The third Vt flavor, RVT, which only the top's Vt ECO (flow/eco_vt.tcl)
# takes, and the views, reports and checks that read its database after it.
# It is kept out of flow/asap7.mk, which every stage's hash covers.
ECO_VT_LEF := $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef
ECO_VT_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
# (the platform's second SIMPLE RVT FF file, of 2025, is left out, as the
# sign-off command leaves it out)
eco_vt_libs = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_RVT_$(1)_nldm_2[12]*.lib*))
ECO_VT_SS_LIB_FILES := $(call eco_vt_libs,SS)
ECO_VT_FF_LIB_FILES := $(call eco_vt_libs,FF)
ECO_VT_TT_LIB_FILES := $(call eco_vt_libs,TT)

# The top's Vt ECO and its settings, which the ECO stage's hash records.
# A leaf of the input or output column whose registers are more than
# ECO_SKEW_LIMIT ps from the mean clock arrival at SS is slowed (the
# specification's port skew is at most 50 ps); a hold path is mended up to
# ECO_HOLD_TARGET ps of slack at FF, and a cell keeps at least
# ECO_HOLD_KEEP ps of setup slack at SS.
ifeq ($(LEVEL),jizera_iqc)
ECO_VT := 1
ECO_VT_SETTINGS := ECO_SKEW_LIMIT=47 ECO_HOLD_TARGET=3 ECO_HOLD_KEEP=10
# the filler stage needs RVT fillers beside RVT cells (DPL-0050)
ECO_VT_FILL_CELLS := FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
FILL_CELLS += $(ECO_VT_FILL_CELLS)
endif
