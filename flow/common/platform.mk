# ASAP7 platform files

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# Threshold flavours, the first one gives the flops and clock buffers
VT_LIST := LVT RVT SLVT

# Liberty of one corner, cells before macros because the first file sets the units. The
# file dates are the platform's own, since the kit ships a second SIMPLE_RVT_FF view.
corner_libs = $(foreach vt,$(VT_LIST), \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(foreach family,SIMPLE AO OA,$(LIB_DIR)/asap7sc7p5t_$(family)_$(vt)_$(1)_nldm_211120.lib.gz)) \
  $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

SLOW_LIB_FILES := $(call corner_libs,SS)
TYPICAL_LIB_FILES := $(call corner_libs,TT)
FAST_LIB_FILES := $(call corner_libs,FF)

# Layout views
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYER_MAP_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

# Cells that synthesis and repair must not pick
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Cells that the layout adds
SITE := asap7sc7p5t
TAP_CELL := TAPCELL_ASAP7_75t_L
SCAN_FLOP := SDFHx1_ASAP7_75t_L
TREE_BUFFER := BUFx4_ASAP7_75t_L
PORT_BUFFER := BUFx2_ASAP7_75t_L
FILL_CELLS := $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

export PLATFORM_DIR SLOW_LIB_FILES TYPICAL_LIB_FILES FAST_LIB_FILES
export TECH_LEF CELL_LEFS MACRO_LEFS DONT_USE_CELLS SITE TAP_CELL SCAN_FLOP TREE_BUFFER PORT_BUFFER FILL_CELLS

# Synthesis and layout run at this thread count whatever THREADS says, because the placer and
# router give the same layout again only at the same count. Release digests rest on it.
override BUILD_THREADS := 8

# Taps 25 um apart in each row, as the platform places them
TAP_DISTANCE := 25
export TAP_DISTANCE
