# ASAP7 VIEWS
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF_DIR := $(PLATFORM_DIR)/lef

# The first threshold flavour sets the units and the default cells.
KIT_VTS := RVT LVT SLVT
kit_libs = $(foreach vt,$(KIT_VTS), \
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

SRAM_MASTERS := fakeram_256x128 fakeram7_256x256 fakeram7_2048x39
KIT_MACRO_LIBS := $(foreach m,$(SRAM_MASTERS),$(KIT_LIB_DIR)/$(m).lib)

export KIT_SLOW_LIBS := $(call kit_libs,SS) $(KIT_MACRO_LIBS)
export KIT_TYPICAL_LIBS := $(call kit_libs,TT) $(KIT_MACRO_LIBS)
export KIT_FAST_LIBS := $(call kit_libs,FF) $(KIT_MACRO_LIBS)
export KIT_TECH_LEF := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
export KIT_CELL_LEFS := $(KIT_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
  $(KIT_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(KIT_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
export KIT_MACRO_LEFS := $(foreach m,$(SRAM_MASTERS),$(KIT_LEF_DIR)/$(m).lef)
export KIT_RC_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
export KIT_SET_RC := $(PLATFORM_DIR)/setRC.tcl
export KIT_TRACKS := $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Layer map of the GDS and the layouts of the kit's cells. The SRAMs have none and stay black boxes.
KIT_LAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
KIT_CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

KIT_FILES := $(KIT_SLOW_LIBS) $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS)
