# Kit views of ASAP7 as the platform of the flow installs them

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# Logic in regular and super-low threshold cells, flip-flops and clock cells regular only
KIT_LOGIC_VTS := RVT SLVT
KIT_SEQ_VT := RVT

kit_libs = $(foreach vt,$(KIT_LOGIC_VTS),\
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(KIT_SEQ_VT)_$(1)_nldm_220123.lib

export KIT_LIBS_SS := $(call kit_libs,SS)
export KIT_LIBS_TT := $(call kit_libs,TT)
export KIT_LIBS_FF := $(call kit_libs,FF)

kit_tag = $(patsubst %VT,%,$(1))
export KIT_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export KIT_CELL_LEFS := $(foreach vt,$(KIT_LOGIC_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call kit_tag,$(vt))_1x_220121a.lef)
export KIT_GDS := $(foreach vt,$(KIT_LOGIC_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call kit_tag,$(vt))_220121a.gds)
export KIT_LYT := $(PLATFORM_DIR)/KLayout/asap7.lyt
export KIT_RC_TCL := $(PLATFORM_DIR)/setRC.tcl
export KIT_RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# Cells kept out of synthesis and repair: the platform's slow small sizes, the flop without a
# scan twin, and scan flops, which the scan step places
export KIT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF*_ASAP7*

# Fillers of each threshold
export KIT_FILL_CELLS := $(foreach vt,$(KIT_LOGIC_VTS),$(addsuffix _ASAP7_75t_$(call kit_tag,$(vt)),FILLER FILLERxp5))
