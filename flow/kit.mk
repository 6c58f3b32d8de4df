FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
THRESHOLDS = R L
LEF_FILES = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,$(THRESHOLDS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(PLATFORM_DIR)/lef/fakeram_32x46.lef
SLOW_LIBS = $(foreach vt,$(THRESHOLDS),\
              $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
              $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz) \
            $(LIB_DIR)/fakeram_32x46.lib
FAST_LIBS = $(subst _SS_,_FF_,$(SLOW_LIBS))
TYP_LIBS = $(subst _SS_,_TT_,$(SLOW_LIBS))

# Every flop maps to DFFHQNx1, which has a scan twin (SDFHx1); the weak x1p and xp cells stay out, as the
# kit's own flow keeps them.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQNx2* DFFHQNx3* DFFHQx4* DFFLQ* DFFASRHQNx1* SDF* DHL* DLL* \
           ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*


# Layout repairs may size scan flops and clock gates but bring in no other sequential cell. Clock gates stop at
# x4: each gate's clock pin loads a leaf of the tree, and nine x8 gates on one leaf came to 62 fF, over the
# 60 fF limit.
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* DHL* DLL* ICGx5* ICGx6* ICGx8*

# BACK END
# The macro has no layout of its own, so the GDS keeps it as an empty cell.
CELL_GDS = $(foreach vt,$(THRESHOLDS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_EMPTY_CELLS = fakeram_32x46
LAYER_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
EXTRACTION_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
