# KIT
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(BUILD)/kit/lib

TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
VT_TAGS := L R SL
CELL_LEFS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Liberty by corner; the packed files are unpacked under the build folder
vt_name = $(if $(filter SL,$(1)),SLVT,$(1)VT)
corner_libs = $(foreach vt,$(VT_TAGS),\
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(call vt_name,$(vt))_$(1)_nldm_211120.lib \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(call vt_name,$(vt))_$(1)_nldm_220122.lib \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(call vt_name,$(vt))_$(1)_nldm_211120.lib \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(call vt_name,$(vt))_$(1)_nldm_211120.lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(call vt_name,$(vt))_$(1)_nldm_220123.lib)
SS_LIBS := $(call corner_libs,SS)
TT_LIBS := $(call corner_libs,TT)
FF_LIBS := $(call corner_libs,FF)
KIT_LIBS := $(SS_LIBS) $(TT_LIBS) $(FF_LIBS)

# SRAM views are typical only and serve every corner
SRAM_LEF = $(PLATFORM_DIR)/lef/$(1).lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/$(1).lib

# CELL CHOICE
# The flops take the first Vt, which also gives the clock buffers.
FLOP_LIB := $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TIE_HI := TIEHIx1_ASAP7_75t_L H
TIE_LO := TIELOx1_ASAP7_75t_L L
TAP_CELL := TAPCELL_ASAP7_75t_L
SITE := asap7sc7p5t
MAKE_TRACKS := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
SET_RC := $(PLATFORM_DIR)/setRC.tcl

# HOLD REPAIR
# The kit's delay cells are barred with the other xp cells above, but hold
# repair takes them: one stands in for about three buffers.
HOLD_CELLS := $(foreach size,1 2 3 4,$(foreach vt,L R,HB$(size)xp67_ASAP7_75t_$(vt)))
HOLD_CELLS_SMALL := HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R

# PORT REGISTERS
# Allowed offset of a port register from the mean clock arrival after the
# tree, in ps, against the 47 ps that sign-off allows after routing.
PORT_REGISTER_OFFSET := 20

# CLOCK TREE
# LVT buffers, strong enough that the clock pins' slew stays under 60 ps.
CTS_ROOT_BUFFER := BUFx24_ASAP7_75t_L
CTS_BUFFERS := BUFx12_ASAP7_75t_L
CTS_LEAF_BUFFER := BUFx12_ASAP7_75t_L
CLOCK_WIRE_LAYER := M5

# ROUTING AND FILL
FILL_CELLS := $(foreach vt,$(VT_TAGS),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# LAYOUT
CELL_GDS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# The kit ships its fake SRAMs without layout.
GDS_ALLOW_EMPTY := fake(ram|regfile).*
