# SYNTHESIS, PLACE AND ROUTE, SIMULATION AND EQUIVALENCE TOOLS
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
OPENROAD_VIEWER ?= openroad

# SYNTHESIS
# gatesyn reads the RTL, the slow corner's Liberty and the flow SDC, and
# writes a flat netlist whose cell names carry their module's path.
SYNTH_THREADS ?= 8
SYNTH_EFFORT ?= high
SYNTH_DONT_USE = $(FLOW_DONT_USE)
SYNTH_TIE_HIGH = TIEHIx1_ASAP7_75t_L H
SYNTH_TIE_LOW = TIELOx1_ASAP7_75t_L L

# $(call synthesize,TOP,FILE_LIST,SDC,LIBS,BLACKBOXES,OUT_DIR)
synthesize = SYNTH_TOP='$(1)' SYNTH_FILE_LIST='$(2)' SYNTH_SDC='$(3)' SYNTH_SDC_DIR=$(ROOT)/constraints \
  SYNTH_LIBS='$(4)' SYNTH_BLACKBOXES='$(5)' SYNTH_OUT_DIR='$(6)' \
  SYNTH_LEFS='$(KIT_TECH_LEF) $(KIT_CELL_LEF)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
  SYNTH_TIE_HIGH='$(SYNTH_TIE_HIGH)' SYNTH_TIE_LOW='$(SYNTH_TIE_LOW)' \
  SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
  $(GATESYN) --run-record $(6)/run.json $(ROOT)/tools/synth.tcl > $(6)/synth.log 2>&1

# PLACE AND ROUTE
# The ORFS make flow runs every step in laypnr, from the netlist above.
PNR_THREADS ?= 8
# $(call orfs,LEVEL,TARGETS)
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) FLOW_VARIANT=base \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(PNR_THREADS) \
  SYNTH_NETLIST_FILES=$(BUILD)/$(1)/synth/$(1).v SDC_FILE=$(FLOW_SDC_$(1)) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' $(2)

# $(call pnr_script,LEVEL,SCRIPT,LOG) runs one Tcl script in the flow's environment
pnr_script = $(call orfs,$(1),RUN_SCRIPT=$(2) RUN_LOG_NAME_STEM=$(3) run) > /dev/null

# Pictures come from the open viewer, which reads the DEF.
# $(call picture,DEF,PNG,LEFS,LOG)
picture = QT_QPA_PLATFORM=offscreen PICTURE_DEF='$(1)' PICTURE_PNG='$(2)' PICTURE_LEFS='$(3)' \
  $(OPENROAD_VIEWER) -no_init -exit $(ROOT)/flow/picture.tcl > $(4) 2>&1
