# KIT
# ASAP7 from the flow's platform folder. LVT comes first, so flops, clock
# buffers, taps and tie cells are LVT. Synthesis maps to LVT and RVT; SLVT is
# left to timing repair in layout, which keeps it to the few late cells.
export PLATFORM = asap7
export ASAP7_USE_VT = LVT RVT SLVT
KIT_DIR = $(FLOW_HOME)/platforms/asap7
KIT_VT_TAGS = $(patsubst %VT,%,$(ASAP7_USE_VT))
KIT_SYNTH_VT_TAGS = L R
KIT_TECH_LEF = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef
KIT_CELL_LEF = $(KIT_DIR)/lef/asap7sc7p5t_28_$(firstword $(KIT_VT_TAGS))_1x_220121a.lef
KIT_CELL_LEFS = $(foreach vt,$(KIT_VT_TAGS),$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
kit_libs = $(foreach vt,$(KIT_SYNTH_VT_TAGS),\
  $(KIT_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(KIT_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(KIT_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(KIT_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  $(KIT_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)
KIT_SLOW_LIBS = $(call kit_libs,SS)

# SRAM MACROS
# The macros have a typical view only, which serves both corners.
MACRO_NAMES = fakeram_256x128 fakeram_256x64
MACRO_LEFS = $(foreach m,$(MACRO_NAMES),$(KIT_DIR)/lef/$(m).lef)
MACRO_LIBS = $(foreach m,$(MACRO_NAMES),$(KIT_DIR)/lib/NLDM/$(m).lib)

# BARRED CELLS
# The smallest drives are barred as in the platform. DFFHQx4 and DFFLQx4 have
# no scan twin, so every flop maps to DFFHQN or DFFLQN, which become SDFH and
# SDFL after the floorplan.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*
