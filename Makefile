ROOT := $(abspath .)
BUILD := $(ROOT)/build
FLOW := $(ROOT)/flow
RUNS := $(ROOT)/runs

include $(FLOW)/kit.mk
include $(ROOT)/tools/tools.mk
include $(ROOT)/tools/sim.mk
include $(FLOW)/checks/checks.mk

.PHONY: all synth-part floorplan-part place-part timing-part views-part cts-part route-part gds-part \
        synth-top floorplan-top place-top timing-top cts-top route-top gds-top clean-part clean-top FORCE
all: timing-part timing-top
.DEFAULT_GOAL := all

# CONSTRAINTS
# The flow SDC of a level times every mode at once; the placed timing is
# reported once more with each mode's own SDC.
FLOW_SDC_ctu_part = $(ROOT)/constraints/ctu_part/flow.sdc
FLOW_SDC_ctu_top = $(ROOT)/constraints/ctu_top/flow.sdc
MODES := func bist shift
mode_sdc = $(ROOT)/constraints/$(1)/$(2).sdc
mode_inputs = $(foreach m,$(MODES),$(call mode_sdc,$(1),$(m))) $(call level_sdc,$(1)) $(FLOW)/report_modes.tcl
# The flow SDC and every file that it sources
level_sdc = $(FLOW_SDC_$(1)) $(ROOT)/constraints/margins.sdc $(ROOT)/constraints/crossings.sdc \
  $(filter-out %/func.sdc %/bist.sdc %/shift.sdc %/flow.sdc,$(wildcard $(ROOT)/constraints/$(1)/*.sdc))

# SOURCES
FILE_LIST_ctu_part ?= $(ROOT)/rtl/ctu_part.f
FILE_LIST_ctu_top ?= $(ROOT)/rtl/ctu_top.f
sources = $(FILE_LIST_$(1)) $(foreach file,$(shell sed -e 's/[#].*//' -e '/^[[:space:]]*$$/d' $(FILE_LIST_$(1)) 2>/dev/null),\
  $(if $(filter /%,$(file)),$(file),$(ROOT)/$(file)))

# CONTENT STAMPS
# A stage's .hash file is rewritten only when the hash of its inputs' content
# changes, so a rebuilt input with the same content redoes nothing.
# The lines run under make -n too, so that a dry run shows only the stages
# whose inputs really changed. A missing file hashes as its name, and each
# call writes a file of its own first, since CI checks the same stages from
# several makes at once.
# $(call stamp,FILES,SETTINGS)
define stamp
	+@mkdir -p $(@D)
	+@new=$$(mktemp $@.XXXXXX) && \
	  for file in $(1); do if [ -f $$file ]; then cat $$file; else echo "missing $$file"; fi; done | sha256sum > $$new && \
	  echo '$(2)' >> $$new && \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(notdir $@) changed"; fi
endef

results = $(BUILD)/$(1)/results/asap7/$(1)/base
floorplan_inputs = $(FLOW)/kit.mk $(FLOW)/partition.mk $(FLOW)/$(1)/config.mk $(FLOW)/route.mk $(FLOW)/$(1)/route.mk \
  $(ROOT)/tools/tools.mk $(FLOW)/scan_swap.tcl $(FLOW)/dont_use.tcl \
  $(filter-out %/pins.tcl %/port_buffers.tcl %/final_rc.tcl,$(wildcard $(FLOW)/$(1)/*.tcl))
place_inputs = $(FLOW)/scan_stitch.tcl $(wildcard $(FLOW)/$(1)/pins.tcl $(FLOW)/$(1)/port_buffers.tcl) $(FLOW)/write_def.tcl

# SYNTHESIS
# $(call synth_rules,LEVEL,LIBS,BLACKBOXES)
define synth_rules
$(BUILD)/$(1)/synth.hash: FORCE
	$$(call stamp,$$(call sources,$(1)) $$(call level_sdc,$(1)) $(ROOT)/tools/synth.tcl $(ROOT)/tools/tools.mk $(FLOW)/kit.mk,$(2) $(3) $$(SYNTH_DONT_USE) $$(SYNTH_EFFORT))

$(BUILD)/$(1)/synth.done: $(BUILD)/$(1)/synth.hash
	rm -rf $(BUILD)/$(1)/synth && mkdir -p $(BUILD)/$(1)/synth
	$$(call synthesize,$(1),$(FILE_LIST_$(1)),$(FLOW_SDC_$(1)),$(2),$(3),$(BUILD)/$(1)/synth) || \
	  { tail -20 $(BUILD)/$(1)/synth/synth.log; exit 1; }
	$$(call synth_clock_notes,$(BUILD)/$(1)/synth/synth.log)
	tclsh $(FLOW)/unit_counts.tcl $(BUILD)/$(1)/synth/$(1).v > $(BUILD)/$(1)/synth/units.txt
	cat $(BUILD)/$(1)/synth/units.txt
	touch $$@
endef

# FLOORPLAN, MACRO AND PIN PLACEMENT, POWER GRID
# The netlist and SDC go in as the flow's synthesis results.
# $(call floorplan_rules,LEVEL,PREREQUISITES,INPUT_FILES)
define floorplan_rules
$(BUILD)/$(1)/floorplan.hash: $(BUILD)/$(1)/synth.done $(2) FORCE
	$$(call stamp,$(BUILD)/$(1)/synth/$(1).v $$(call level_sdc,$(1)) $$(call floorplan_inputs,$(1)) $(3),$$(FLOW_DONT_USE))

$(BUILD)/$(1)/floorplan.done: $(BUILD)/$(1)/floorplan.hash
	rm -rf $(BUILD)/$(1)/results $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports $(BUILD)/$(1)/objects
	mkdir -p $(call results,$(1))
	cp $(BUILD)/$(1)/synth/$(1).v $(call results,$(1))/1_2_yosys.v
	echo 'source $(FLOW_SDC_$(1))' > $(call results,$(1))/1_2_yosys.sdc
	$$(call orfs,$(1),do-1_synth do-floorplan) > $(BUILD)/$(1)/floorplan.log 2>&1 || \
	  { tail -30 $(BUILD)/$(1)/floorplan.log; exit 1; }
	touch $$@
endef

# TIMING BY MODE
# A report session only reads the database, so the modes run side by side,
# each on this many threads.
TIMING_THREADS ?= 2
# $(call report_modes,LEVEL,REPORT_DIR,LOG_STEM[,FLOW_SETTINGS,ENVIRONMENT])
report_modes = status=0; jobs=; $(foreach m,$(MODES),{ MODE=$(m) MODE_SDC=$(call mode_sdc,$(1),$(m)) REPORT_DIR=$(2) $(5) \
  $(call orfs,$(1),$(4) RUN_SCRIPT=$(FLOW)/report_modes.tcl RUN_LOG_NAME_STEM=$(3)_$(m) run) > /dev/null; } & jobs="$$jobs $$!";) \
  for job in $$jobs; do wait $$job || status=1; done; exit $$status

# PLACEMENT
# The flow's placement, then its timing repair on the placed cells; the
# repaired database stands as 3_place.odb for the later stages.
# $(call place_rules,LEVEL)
define place_rules
$(BUILD)/$(1)/place.hash: $(BUILD)/$(1)/floorplan.done FORCE
	$$(call stamp,$(BUILD)/$(1)/floorplan.hash $$(call place_inputs,$(1)),)

$(BUILD)/$(1)/place.done: $(BUILD)/$(1)/place.hash
	rm -f $(call results,$(1))/3_*
	$$(call orfs,$(1),do-place do-3_6_place_repair_timing) > $(BUILD)/$(1)/place.log 2>&1 || \
	  { tail -30 $(BUILD)/$(1)/place.log; exit 1; }
	cp $(call results,$(1))/3_6_place_repair_timing.odb $(call results,$(1))/3_place.odb
	DEF_OUT=$(BUILD)/$(1)/$(1)_placed.def $$(call pnr_script,$(1),$(FLOW)/write_def.tcl,3_9_write_def)
	touch $$@

$(RUNS)/$(1)_placed.png: $(BUILD)/$(1)/place.done $(FLOW)/picture.tcl
	$$(call picture,$(BUILD)/$(1)/$(1)_placed.def,$$@,$$(KIT_TECH_LEF) $$(KIT_CELL_LEFS) $(BLOCK_LEFS_$(1)),$(BUILD)/$(1)/picture.log)

$(BUILD)/$(1)/timing.hash: $(BUILD)/$(1)/place.done FORCE
	$$(call stamp,$(BUILD)/$(1)/place.hash $$(call mode_inputs,$(1)),)

$(BUILD)/$(1)/timing.done: private PNR_THREADS = $(TIMING_THREADS)
$(BUILD)/$(1)/timing.done: $(BUILD)/$(1)/timing.hash
	rm -rf $(BUILD)/$(1)/timing && mkdir -p $(BUILD)/$(1)/timing
	$$(call report_modes,$(1),$(BUILD)/$(1)/timing,3_9_timing)
	cat $(BUILD)/$(1)/timing/summary_*.txt
	touch $$@
endef

# CLOCK TREE
# Settings of the stages from the tree on stand in the level's route.mk, so
# that a change there redoes neither the floorplan nor the placement.
# $(call cts_rules,LEVEL,PREREQUISITES)
cts_inputs = $(FLOW)/cts_pre.tcl $(FLOW)/cts_post.tcl $(FLOW)/partition_clocks.tcl $(FLOW)/route.mk $(FLOW)/$(1)/route.mk $(call level_sdc,$(1))
define cts_rules
$(BUILD)/$(1)/cts.hash: $(BUILD)/$(1)/place.done $(2) FORCE
	$$(call stamp,$(BUILD)/$(1)/place.hash $$(call cts_inputs,$(1)) $(3),)

$(BUILD)/$(1)/cts.done: $(BUILD)/$(1)/cts.hash
	rm -f $(call results,$(1))/4_* $(call results,$(1))/5_* $(call results,$(1))/6_*
	$$(call orfs,$(1),do-cts) > $(BUILD)/$(1)/cts.log 2>&1 || \
	  { tail -30 $(BUILD)/$(1)/cts.log; exit 1; }
	touch $$@
endef

# GLOBAL AND DETAILED ROUTING
# Global routing writes the congestion report and stops on overflow; the
# router's DRC report is read by the flow gate.
# $(call route_rules,LEVEL)
route_inputs = $(FLOW)/keep_route.tcl $(wildcard $(FLOW)/$(1)/route_layers.tcl)
define route_rules
$(BUILD)/$(1)/route.hash: $(BUILD)/$(1)/cts.done FORCE
	$$(call stamp,$(BUILD)/$(1)/cts.hash $$(call route_inputs,$(1)),)

$(BUILD)/$(1)/route.done: $(BUILD)/$(1)/route.hash
	rm -f $(call results,$(1))/5_* $(call results,$(1))/6_*
	$$(call orfs,$(1),do-route) > $(BUILD)/$(1)/route.log 2>&1 || \
	  { tail -30 $(BUILD)/$(1)/route.log; exit 1; }
	touch $$@

$(RUNS)/$(1)_routed.png: $(BUILD)/$(1)/final.done $(FLOW)/picture.tcl
	$$(call picture,$(BUILD)/$(1)/final/$(1).def,$$@,$$(KIT_TECH_LEF) $$(KIT_CELL_LEFS) $(BLOCK_LEFS_$(1)),$(BUILD)/$(1)/picture.log)

$(RUNS)/$(1)_routed_grid.png: $(BUILD)/$(1)/final.done $(FLOW)/picture.tcl
	PICTURE_GRID=1 $$(call picture,$(BUILD)/$(1)/final/$(1).def,$$@,$$(KIT_TECH_LEF) $$(KIT_CELL_LEFS) $(BLOCK_LEFS_$(1)),$(BUILD)/$(1)/picture_grid.log)
endef

# FINAL DATABASE AND GDS
# Fill, the final database, DEF, netlist and parasitics, then the GDS with the
# blocks' own GDS merged in.
# $(call gds_rules,LEVEL,PREREQUISITES,INPUT_FILES)
gds_inputs = $(wildcard $(FLOW)/$(1)/final_rc.tcl)
define gds_rules
$(BUILD)/$(1)/gds.hash: $(BUILD)/$(1)/route.done $(2) FORCE
	$$(call stamp,$(BUILD)/$(1)/route.hash $$(call gds_inputs,$(1)) $(3),)

$(BUILD)/$(1)/gds.done: $(BUILD)/$(1)/gds.hash
	rm -f $(call results,$(1))/6_*
	$$(call orfs,$(1),do-finish do-gds) > $(BUILD)/$(1)/gds.log 2>&1 || \
	  { tail -30 $(BUILD)/$(1)/gds.log; exit 1; }
	touch $$@
endef

# ECO
# A scripted round on the routed database repairs what still fails and
# reroutes only the changed nets. It writes the fill stage of the ECO
# variant, whose final report, DEF, netlist and GDS the flow then makes as
# for the first. With nothing to repair the routed database passes through.
eco_results = $(BUILD)/$(1)/results/asap7/$(1)/eco
# $(call eco_rules,LEVEL)
define eco_rules
$(BUILD)/$(1)/eco.hash: $(BUILD)/$(1)/gds.done FORCE
	$$(call stamp,$(BUILD)/$(1)/gds.hash $(FLOW)/eco.tcl $$(PNR_ROUTED_REPAIR),)

$(BUILD)/$(1)/eco.done: $(BUILD)/$(1)/eco.hash
	rm -rf $(call eco_results,$(1)) $(BUILD)/$(1)/logs/asap7/$(1)/eco $(BUILD)/$(1)/reports/asap7/$(1)/eco \
	  $(BUILD)/$(1)/reports/asap7/$(1)/base/eco_*
	ECO_RESULTS_DIR=$(call eco_results,$(1)) $$(call orfs,$(1),RUN_SCRIPT=$(FLOW)/eco.tcl RUN_LOG_NAME_STEM=7_1_eco run) \
	  > $(BUILD)/$(1)/eco.log 2>&1 || { tail -30 $(BUILD)/$(1)/eco.log; exit 1; }
	$$(call orfs,$(1),FLOW_VARIANT=eco do-6_report do-gds) >> $(BUILD)/$(1)/eco.log 2>&1 || \
	  { tail -30 $(BUILD)/$(1)/eco.log; exit 1; }
	touch $$@

endef

# SLEW ECO
# The top's last stage. The ECO round leaves long spine nets over the slew
# limit; this scripted stage cuts each one with repeaters, or sizes up the
# driver of a short one, legalizes only those cells and routes only the
# changed nets. It reads the ECO variant's final database and parasitics
# and writes the fill stage of the slew variant. The target keeps 40 ps of
# the 320 ps limit in hand for the sign-off extraction; the segment and the
# buffer give about 200 ps at the slow corner on the spine's M5. Before
# that, the registers on engine port paths whose clock comes more than
# PORT_CLOCK_LIMIT ahead of their mean take a clock buffer, one per leaf
# net. The sign-off allows 42 ps; its reading of the same skew has come out
# about a third larger than this stage's, which times without derates.
SLEW_ECO_SETTINGS = SLEW_ECO_TARGET=280 SLEW_ECO_SEGMENT=70 SLEW_ECO_BUFFER=BUFx6f_ASAP7_75t_L SLEW_ECO_HOLD_MARGIN=5 PORT_CLOCK_LIMIT=22
slew_results = $(BUILD)/$(1)/results/asap7/$(1)/slew
# $(call slew_rules,LEVEL)
define slew_rules
$(BUILD)/$(1)/slew.hash: $(BUILD)/$(1)/eco.done FORCE
	$$(call stamp,$(BUILD)/$(1)/eco.hash $(FLOW)/slew_eco.tcl $(FLOW)/partition_clocks.tcl $(FLOW)/port_clocks.tcl,$$(SLEW_ECO_SETTINGS))

$(BUILD)/$(1)/slew.done: $(BUILD)/$(1)/slew.hash
	rm -rf $(call slew_results,$(1)) $(BUILD)/$(1)/logs/asap7/$(1)/slew $(BUILD)/$(1)/reports/asap7/$(1)/slew \
	  $(BUILD)/$(1)/reports/asap7/$(1)/eco/slew_eco_*
	$(SLEW_ECO_SETTINGS) SLEW_ECO_RESULTS_DIR=$(call slew_results,$(1)) \
	  $$(call orfs,$(1),FLOW_VARIANT=eco RUN_SCRIPT=$(FLOW)/slew_eco.tcl RUN_LOG_NAME_STEM=7_2_slew_eco run) \
	  > $(BUILD)/$(1)/slew.log 2>&1 || { tail -30 $(BUILD)/$(1)/slew.log; exit 1; }
	$$(call orfs,$(1),FLOW_VARIANT=slew do-6_report do-gds) >> $(BUILD)/$(1)/slew.log 2>&1 || \
	  { tail -30 $(BUILD)/$(1)/slew.log; exit 1; }
	touch $$@
endef

# CLOSING STAGE
# The top's last stage. The open extractor reads the slew stage's DEF into
# one SPEF, and a scripted stage on the routed database gives the
# combinational cells on each setup path under the margin at the slow corner
# the fastest threshold voltage of their size, where hold allows. No cell
# moves and no wire changes; the stage writes the fill stage of the close
# variant, whose final report and GDS follow. The margin covers the
# difference between that SPEF and the sign-off's own reading of the final
# layout, which is the same extractor on the same wires, and the router's
# extraction, which the gate reads: at 10 ps one path came out 0.2 ps short
# there on the layout of commit f64ef3a.
CLOSE_SETTINGS = CLOSE_SETUP_MARGIN=14 CLOSE_HOLD_MARGIN=5
OPEN_EXTRACTOR ?= openroad
OPEN_RC_TABLE = $(KIT_DIR)/setRC.tcl
OPEN_RC_RULES = $(KIT_DIR)/rcx_patterns.rules
close_results = $(BUILD)/$(1)/results/asap7/$(1)/close
# $(call close_rules,LEVEL)
define close_rules
$(BUILD)/$(1)/close.hash: $(BUILD)/$(1)/slew.done FORCE
	$$(call stamp,$(BUILD)/$(1)/slew.hash $(FLOW)/close_eco.tcl $(FLOW)/extract_open.tcl,$$(CLOSE_SETTINGS))

$(BUILD)/$(1)/close.done: $(BUILD)/$(1)/close.hash
	rm -rf $(call close_results,$(1)) $(BUILD)/$(1)/logs/asap7/$(1)/close $(BUILD)/$(1)/reports/asap7/$(1)/close \
	  $(BUILD)/$(1)/reports/asap7/$(1)/slew/close_*
	mkdir -p $(call close_results,$(1))
	OPEN_LEFS='$$(KIT_TECH_LEF) $$(KIT_CELL_LEFS) $(BLOCK_LEFS_$(1))' OPEN_DEF=$(call slew_results,$(1))/6_final.def \
	  OPEN_RC_TABLE=$(OPEN_RC_TABLE) OPEN_RC_RULES=$(OPEN_RC_RULES) OPEN_SPEF=$(call close_results,$(1))/open.spef \
	  $(OPEN_EXTRACTOR) -no_init -threads $(PNR_THREADS) -exit $(FLOW)/extract_open.tcl > $(BUILD)/$(1)/close.log 2>&1 || \
	  { tail -30 $(BUILD)/$(1)/close.log; exit 1; }
	$(CLOSE_SETTINGS) CLOSE_SPEF=$(call close_results,$(1))/open.spef CLOSE_RESULTS_DIR=$(call close_results,$(1)) \
	  $$(call orfs,$(1),FLOW_VARIANT=slew RUN_SCRIPT=$(FLOW)/close_eco.tcl RUN_LOG_NAME_STEM=7_3_close run) \
	  >> $(BUILD)/$(1)/close.log 2>&1 || { tail -30 $(BUILD)/$(1)/close.log; exit 1; }
	$$(call orfs,$(1),FLOW_VARIANT=close do-6_report do-gds) >> $(BUILD)/$(1)/close.log 2>&1 || \
	  { tail -30 $(BUILD)/$(1)/close.log; exit 1; }
	touch $$@
endef

# HOLD STAGE
# The top's last stage. The open extractor reads the closing stage's DEF, and
# a scripted stage puts one buffer in front of each pin whose hold at either
# corner is under the margin, where setup keeps its own margin, legalizes
# only those buffers and routes only their nets. It runs once on the flow's
# constraints and once on shift mode's. The hold margin covers the few
# picoseconds between this reading and the sign-off's, and the router's
# extraction that the gate reads: at 8 ps one engine input came out 0.5 ps
# short there in shift on the layout of commit f64ef3a. The cells run from
# fast to slow.
HOLD_ECO_SETTINGS = HOLD_ECO_MARGIN=11 HOLD_ECO_SETUP_MARGIN=15 \
  HOLD_ECO_CELLS='BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R'
hold_results = $(BUILD)/$(1)/results/asap7/$(1)/hold
# $(call hold_rules,LEVEL)
define hold_rules
$(BUILD)/$(1)/hold.hash: $(BUILD)/$(1)/close.done FORCE
	$$(call stamp,$(BUILD)/$(1)/close.hash $(FLOW)/hold_eco.tcl $(FLOW)/extract_open.tcl $$(call mode_inputs,$(1)),$$(HOLD_ECO_SETTINGS))

$(BUILD)/$(1)/hold.done: $(BUILD)/$(1)/hold.hash
	rm -rf $(call hold_results,$(1)) $(BUILD)/$(1)/logs/asap7/$(1)/hold $(BUILD)/$(1)/reports/asap7/$(1)/hold \
	  $(BUILD)/$(1)/reports/asap7/$(1)/close/hold_eco_*
	mkdir -p $(call hold_results,$(1))
	OPEN_LEFS='$$(KIT_TECH_LEF) $$(KIT_CELL_LEFS) $(BLOCK_LEFS_$(1))' OPEN_DEF=$(call close_results,$(1))/6_final.def \
	  OPEN_RC_TABLE=$(OPEN_RC_TABLE) OPEN_RC_RULES=$(OPEN_RC_RULES) OPEN_SPEF=$(call hold_results,$(1))/open.spef \
	  $(OPEN_EXTRACTOR) -no_init -threads $(PNR_THREADS) -exit $(FLOW)/extract_open.tcl > $(BUILD)/$(1)/hold.log 2>&1 || \
	  { tail -30 $(BUILD)/$(1)/hold.log; exit 1; }
	$(HOLD_ECO_SETTINGS) HOLD_ECO_SPEF=$(call hold_results,$(1))/open.spef HOLD_ECO_RESULTS_DIR=$(call hold_results,$(1)) \
	  HOLD_ECO_PASS=flow HOLD_ECO_DB=6_final.odb HOLD_ECO_SDC=$(FLOW_SDC_$(1)) \
	  $$(call orfs,$(1),FLOW_VARIANT=close RUN_SCRIPT=$(FLOW)/hold_eco.tcl RUN_LOG_NAME_STEM=7_4_hold run) \
	  >> $(BUILD)/$(1)/hold.log 2>&1 || { tail -30 $(BUILD)/$(1)/hold.log; exit 1; }
	$(HOLD_ECO_SETTINGS) HOLD_ECO_SPEF=$(call hold_results,$(1))/open.spef HOLD_ECO_RESULTS_DIR=$(call hold_results,$(1)) \
	  HOLD_ECO_PASS=shift HOLD_ECO_DB=6_1_fill.odb HOLD_ECO_SDC=$(call mode_sdc,$(1),shift) \
	  $$(call orfs,$(1),FLOW_VARIANT=hold RUN_SCRIPT=$(FLOW)/hold_eco.tcl RUN_LOG_NAME_STEM=7_5_hold_shift run) \
	  >> $(BUILD)/$(1)/hold.log 2>&1 || { tail -30 $(BUILD)/$(1)/hold.log; exit 1; }
	$$(call orfs,$(1),FLOW_VARIANT=hold do-6_report do-gds) >> $(BUILD)/$(1)/hold.log 2>&1 || \
	  { tail -30 $(BUILD)/$(1)/hold.log; exit 1; }
	touch $$@
endef

# The level's hand-off files come from its last database: the ECO round's at
# the partition, the hold stage's at the top.
last_stage_ctu_part = eco
last_stage_ctu_top = hold
last_results = $(BUILD)/$(1)/results/asap7/$(1)/$(last_stage_$(1))
# $(call final_rules,LEVEL)
define final_rules
$(BUILD)/$(1)/final.hash: $(BUILD)/$(1)/$(last_stage_$(1)).done FORCE
	$$(call stamp,$(BUILD)/$(1)/$(last_stage_$(1)).hash,)

$(BUILD)/$(1)/final.done: $(BUILD)/$(1)/final.hash
	rm -rf $(BUILD)/$(1)/final && mkdir -p $(BUILD)/$(1)/final
	$$(foreach type,odb def v spef gds,cp $(call last_results,$(1))/6_final.$$(type) $(BUILD)/$(1)/final/$(1).$$(type) &&) true
	cp $(call last_results,$(1))/6_1_fill.sdc $(BUILD)/$(1)/final/$(1).sdc
	touch $$@
endef

# TIMING OF THE LAST DATABASE
# Each mode with its own SDC, on the extracted parasitics at both corners.
# $(call final_timing_rules,LEVEL)
define final_timing_rules
$(BUILD)/$(1)/final_timing.hash: $(BUILD)/$(1)/final.done FORCE
	$$(call stamp,$(BUILD)/$(1)/final.hash $$(call mode_inputs,$(1)),)

$(BUILD)/$(1)/final_timing.done: private PNR_THREADS = $(TIMING_THREADS)
$(BUILD)/$(1)/final_timing.done: $(BUILD)/$(1)/final_timing.hash
	rm -rf $(BUILD)/$(1)/final_timing && mkdir -p $(BUILD)/$(1)/final_timing
	$$(call report_modes,$(1),$(BUILD)/$(1)/final_timing,7_9_timing,FLOW_VARIANT=$(last_stage_$(1)),TIMING_SOURCE=6_final)
	cat $(BUILD)/$(1)/final_timing/summary_*.txt
	touch $$@
endef

# FLOW GATE
# Fails on an illegal macro, an unconnected supply, an unrouted net, a router
# DRC marker, negative slack, an unconstrained endpoint or a constraint that
# matches nothing, unless signoff/pending lists it.
GATE_PENDING ?= $(ROOT)/signoff/pending
# $(call flow_gate,LEVEL,TIMING_DIR,DRC_REPORT,LOG[,TIMING_LOG_DIR])
flow_gate = GATE_LEVEL=$(1) GATE_PENDING=$(GATE_PENDING) GATE_DB=$(BUILD)/$(1)/final/$(1).odb \
  GATE_TECH_LEF=$(KIT_TECH_LEF) GATE_LEFS='$(KIT_CELL_LEFS) $(BLOCK_LEFS_$(1))' GATE_DRC=$(3) \
  GATE_TIMING_DIR=$(2) GATE_MODES='$(MODES)' GATE_LOG_DIR=$(or $(5),$(BUILD)/$(1)/logs/asap7/$(1)/$(last_stage_$(1))) GATE_LOG_STEM=7_9_timing \
  $(call orfs,$(1),RUN_SCRIPT=$(FLOW)/checks/flow_gate.tcl RUN_LOG_NAME_STEM=7_9_gate run) > $(4) 2>&1 || \
  { grep -E '^(FAIL|listed|GATE)' $(4); exit 1; }; grep -E '^(FAIL|listed|GATE)' $(4)
route_drc = $(lastword $(wildcard $(BUILD)/$(1)/reports/asap7/$(1)/base/5_route_drc.rpt $(BUILD)/$(1)/reports/asap7/$(1)/base/eco_route_drc.rpt \
  $(BUILD)/$(1)/reports/asap7/$(1)/eco/slew_eco_route_drc.rpt))

# EQUIVALENCE OF THE LAST NETLIST
# Against the RTL, with the scan chains held off. The SLVT cells that layout
# repair brings in need their Liberty too.
kit_libs_all = $(foreach vt,$(KIT_VT_TAGS),\
  $(KIT_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(KIT_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(KIT_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(KIT_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  $(KIT_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)
kit_libs_all_ss = $(call kit_libs_all,SS)

# HAND-OFF VIEWS
# Each level's views stand in build/LEVEL/views. The timing views come from
# the last routed database with its extracted parasitics: a Liberty file for
# each corner, each in a session of its own, and the abstract. The top's flow
# reads the partition's.
VIEW_CORNERS := slow typical fast
views_dir = $(BUILD)/$(1)/views
# $(call view_rules,LEVEL,TYPICAL_LIBS,OPEN_BAND,INPUT_FILES,READ_LIBS)
define view_rules
$(BUILD)/$(1)/views.hash: $(BUILD)/$(1)/final.done $(4) FORCE
	$$(call stamp,$(BUILD)/$(1)/final/$(1).def $(FLOW)/views.tcl $$(call mode_inputs,$(1)) $(4),$(2) $(3))

$(BUILD)/$(1)/views.done: $(BUILD)/$(1)/views.hash
	mkdir -p $(call views_dir,$(1))
	$$(foreach c,$(VIEW_CORNERS),VIEW_CORNER=$$(c) VIEW_DIR=$(call views_dir,$(1)) VIEW_DB=$(BUILD)/$(1)/final/$(1).odb \
	  VIEW_SPEF=$(BUILD)/$(1)/final/$(1).spef VIEW_SDC=$(call mode_sdc,$(1),func) VIEW_TYPICAL_LIBS='$(2)' VIEW_OPEN_BAND=$(3) \
	  $$(call pnr_script,$(1),$(FLOW)/views.tcl,7_9_views_$$(c)) &&) true
	touch $$@

# The rest of the hand-off: GDS and netlist as the flow wrote them, the
# parasitics extracted once for each corner, and each mode's SDC written out
# with its budgets resolved on the final database. The SDC must hold no
# source line, procedure or corner's library name, and must read back cleanly
# in a plain timer, with the slow cells and with the fast ones, and every
# block view that it names.
$(BUILD)/$(1)/handoff.hash: $(BUILD)/$(1)/final.done $(4) FORCE
	$$(call stamp,$(BUILD)/$(1)/final.hash $(FLOW)/write_spef.tcl $(FLOW)/write_sdc.tcl $(FLOW)/checks/read_sdc.tcl \
	  $$(call mode_inputs,$(1)) $(4),$(2) $(5))

$(BUILD)/$(1)/handoff.done: $(BUILD)/$(1)/handoff.hash
	mkdir -p $(call views_dir,$(1))
	cp $(BUILD)/$(1)/final/$(1).gds $(BUILD)/$(1)/final/$(1).v $(call views_dir,$(1))
	$$(foreach c,$(VIEW_CORNERS),VIEW_CORNER=$$(c) VIEW_DIR=$(call views_dir,$(1)) VIEW_DB=$(BUILD)/$(1)/final/$(1).odb \
	  VIEW_TYPICAL_LIBS='$(2)' $$(call pnr_script,$(1),$(FLOW)/write_spef.tcl,7_9_spef_$$(c)) &&) true
	$$(foreach m,$(MODES),VIEW_MODE=$$(m) VIEW_DIR=$(call views_dir,$(1)) VIEW_DB=$(BUILD)/$(1)/final/$(1).odb \
	  VIEW_SPEF=$(BUILD)/$(1)/final/$(1).spef VIEW_SDC=$(call mode_sdc,$(1),$$(m)) \
	  $$(call pnr_script,$(1),$(FLOW)/write_sdc.tcl,7_9_sdc_$$(m)) &&) true
	$$(foreach m,$(MODES),$$(call sdc_readback,$(1),$$(m),$(5),) && $$(call sdc_readback,$(1),$$(m),$$(subst _SS_,_FF_,$(5)),_fast) &&) true
	touch $$@
endef

STA ?= sta
# $(call sdc_readback,LEVEL,MODE,LIBS,LOG SUFFIX) reads it once with the slow
# cells and once with the fast ones, which must both serve.
sdc_readback = ! grep -n -E '^[[:space:]]*source|mean_arrival|mean_clock_arrival|-library' $(call views_dir,$(1))/$(1)_$(2).sdc && \
  READ_LIBS='$(3)' READ_NETLIST=$(BUILD)/$(1)/final/$(1).v READ_TOP=$(1) READ_SDC=$(call views_dir,$(1))/$(1)_$(2).sdc \
  $(STA) -no_init -no_splash -exit $(FLOW)/checks/read_sdc.tcl > $(call views_dir,$(1))/$(1)_$(2)$(4)_sdc.log 2>&1 && \
  ! sed -n '/^READ SDC/,$$p' $(call views_dir,$(1))/$(1)_$(2)$(4)_sdc.log | grep -E '^(Warning|Error)'

# PARTITION
PART_LIBS = $(KIT_SLOW_LIBS) $(MACRO_LIBS)
BLOCK_LEFS_ctu_part = $(MACRO_LEFS)
$(eval $(call synth_rules,ctu_part,$(PART_LIBS),))
$(eval $(call floorplan_rules,ctu_part,,$(PNR_SETTINGS_ctu_part)))
$(eval $(call place_rules,ctu_part))

synth-part: $(BUILD)/ctu_part/synth.done
floorplan-part: $(BUILD)/ctu_part/floorplan.done
place-part: $(BUILD)/ctu_part/place.done $(RUNS)/ctu_part_placed.png
timing-part: $(BUILD)/ctu_part/timing.done

$(eval $(call cts_rules,ctu_part,,))
$(eval $(call route_rules,ctu_part))
$(eval $(call gds_rules,ctu_part,))
cts-part: $(BUILD)/ctu_part/cts.done
route-part: $(BUILD)/ctu_part/route.done
gds-part: $(BUILD)/ctu_part/gds.done
$(eval $(call eco_rules,ctu_part))
$(eval $(call final_rules,ctu_part))
$(eval $(call final_timing_rules,ctu_part))
eco-part: $(BUILD)/ctu_part/final.done $(RUNS)/ctu_part_routed.png $(RUNS)/ctu_part_routed_grid.png
final-timing-part: $(BUILD)/ctu_part/final_timing.done

gate-part: $(BUILD)/ctu_part/final_timing.done
	$(call flow_gate,ctu_part,$(BUILD)/ctu_part/final_timing,$(call route_drc,ctu_part),$(BUILD)/ctu_part/gate.log)

# The gate must fail on a case with negative slack, router markers, an
# unconstrained endpoint and unmatched constraints, with nothing pending, and
# on exactly the items that the case lists.
gate-selftest: $(BUILD)/ctu_part/final.done
	! $(MAKE) --no-print-directory GATE_PENDING=/dev/null \
	  --eval 'gate-case: ; $$(call flow_gate,ctu_part,$(ROOT)/tests/cases/flow_gate_bad,$(ROOT)/tests/cases/flow_gate_bad/route_drc.rpt,$(BUILD)/ctu_part/gate_selftest.log,$(ROOT)/tests/cases/flow_gate_bad)' gate-case
	grep '^FAIL' $(BUILD)/ctu_part/gate_selftest.log | awk '{print $$2}' | sort | diff - $(ROOT)/tests/cases/flow_gate_bad/failures

equivalence-part: $(BUILD)/ctu_part/final.done
	$(call equivalence,ctu_part,$(BUILD)/ctu_part/final/ctu_part.v,$(FILE_LIST_ctu_part),$(kit_libs_all_ss) $(MACRO_LIBS),,$(BUILD)/ctu_part/synth/stages,core_clk ring_clk,$(BUILD)/ctu_part/equivalence)

PART_VIEWS := $(BUILD)/ctu_part/views
$(eval $(call view_rules,ctu_part,$(MACRO_LIBS),1,,$(kit_libs_all_ss) $(MACRO_LIBS)))

views-part: $(BUILD)/ctu_part/views.done
handoff-part: $(BUILD)/ctu_part/handoff.done

# TOP
# The partition is a black box in synthesis and a hard block in layout.
TOP_LIBS = $(KIT_SLOW_LIBS)
BLOCK_LEFS_ctu_top = $(PART_VIEWS)/ctu_part.lef
$(eval $(call synth_rules,ctu_top,$(TOP_LIBS),ctu_part))
PART_VIEW_LIBS = $(PART_VIEWS)/ctu_part_slow.lib $(PART_VIEWS)/ctu_part_fast.lib
PART_VIEW_FILES = $(PART_VIEWS)/ctu_part.lef $(PART_VIEW_LIBS) $(PART_VIEWS)/ctu_part_slow_clocks.txt
$(eval $(call floorplan_rules,ctu_top,$(BUILD)/ctu_part/views.done,$(PART_VIEW_FILES) $(PNR_SETTINGS_ctu_top)))
$(eval $(call place_rules,ctu_top))

synth-top: $(BUILD)/ctu_top/synth.done
floorplan-top: $(BUILD)/ctu_top/floorplan.done
place-top: $(BUILD)/ctu_top/place.done $(RUNS)/ctu_top_placed.png
timing-top: $(BUILD)/ctu_top/timing.done

$(eval $(call cts_rules,ctu_top,,$(PART_VIEW_FILES)))
$(eval $(call route_rules,ctu_top))
$(eval $(call gds_rules,ctu_top,$(BUILD)/ctu_part/final.done,$(BUILD)/ctu_part/final.hash))
cts-top: $(BUILD)/ctu_top/cts.done
route-top: $(BUILD)/ctu_top/route.done
gds-top: $(BUILD)/ctu_top/gds.done
$(eval $(call eco_rules,ctu_top))
$(eval $(call slew_rules,ctu_top))
$(eval $(call close_rules,ctu_top))
$(eval $(call hold_rules,ctu_top))
$(eval $(call final_rules,ctu_top))
$(eval $(call final_timing_rules,ctu_top))
eco-top: $(BUILD)/ctu_top/final.done $(RUNS)/ctu_top_routed.png $(RUNS)/ctu_top_routed_grid.png
$(eval $(call view_rules,ctu_top,$(PART_VIEWS)/ctu_part_typical.lib,0,$(PART_VIEWS)/ctu_part_slow.lib \
  $(PART_VIEWS)/ctu_part_typical.lib $(PART_VIEWS)/ctu_part_fast.lib,$(kit_libs_all_ss) $(PART_VIEW_LIBS)))
views-top: $(BUILD)/ctu_top/views.done
handoff-top: $(BUILD)/ctu_top/handoff.done
final-timing-top: $(BUILD)/ctu_top/final_timing.done

gate-top: $(BUILD)/ctu_top/final_timing.done
	$(call flow_gate,ctu_top,$(BUILD)/ctu_top/final_timing,$(call route_drc,ctu_top),$(BUILD)/ctu_top/gate.log)

equivalence-top: $(BUILD)/ctu_top/final.done
	$(call equivalence,ctu_top,$(BUILD)/ctu_top/final/ctu_top.v,$(FILE_LIST_ctu_top),$(kit_libs_all_ss),ctu_part,$(BUILD)/ctu_top/synth/stages,core_clk ring_clk scan_clk,$(BUILD)/ctu_top/equivalence)

clean-part:
	rm -rf $(BUILD)/ctu_part
clean-top:
	rm -rf $(BUILD)/ctu_top

# CONTINUOUS INTEGRATION
# Each signoff run gets its own folder, since a run empties its folder first.
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_BIST_JOBS ?= 2
SIGNOFF_JOBS ?= 4

# Independent parts run side by side, in lanes that start as soon as their
# inputs exist: the sign-off bench subsets, the RTL checks, the partition's
# flow beside the top's synthesis, and the partition's checks and each
# level's early sign-off beside the top's flow. Each lane runs its targets in
# a make of its own with -j1, because the stock flow breaks when two stages
# of one level run at once. A lane stops at its first failure, while the
# others go on.
# Thread counts are fixed so that runs repeat, and only capped by the
# machine's cores. The layout takes 8, as in the sign-off build. A fresh
# clone laid out at 6 gave the same DEF at both levels, so the count changes
# only the run time. The top's layout runs beside the bench subsets and the
# top's early sign-off, 8 + 3 + 3 threads, once the partition's checks end.
CI_CORES := $(shell nproc)
ci_threads = $(shell echo $$(( $(1) < $(CI_CORES) ? $(1) : $(CI_CORES) )))
CI_SETTINGS = PNR_THREADS=$(call ci_threads,8) SYNTH_THREADS=$(call ci_threads,4) TIMING_THREADS=$(call ci_threads,2) \
  EQUIVALENCE_THREADS=$(call ci_threads,4) CHECK_THREADS=$(call ci_threads,2) SIGNOFF_JOBS=$(call ci_threads,3)
ci_make = $(MAKE) --no-print-directory -j1 --no-keep-going

.PHONY: ci ci-lanes ci-bench ci-rtl ci-models ci-part-flow ci-part-checks ci-top-synth ci-top-place ci-top-early \
        ci-top-route ci-top-gate ci-top-checks check-floorplan check-floorplan-case model \
        eco-part eco-top final-timing-part final-timing-top gate-part gate-top gate-selftest equivalence-part equivalence-top

ci:
	$(MAKE) --no-print-directory --keep-going -j8 --output-sync=line $(CI_SETTINGS) ci-lanes

ci-lanes: ci-bench ci-rtl ci-part-checks ci-top-early ci-top-gate ci-top-checks

# BENCH SUBSETS
ci-bench:
	signoff run signoff/ctu_part.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_part_bench -j $(SIGNOFF_JOBS)
	signoff run signoff/ctu_top.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_top_bench -j $(SIGNOFF_JOBS)

# RTL AND CASE CHECKS
ci-models:
	$(ci_make) $(SIM_CELLS)

ci-rtl: ci-models
	$(ci_make) check-floorplan-case vt-share-selftest xcheck-part xcheck-top ring-reset-late

# PARTITION
# The flow through detailed routing, the ECO round, GDS and the views that
# the top reads, then the early sign-off on the placed layout, the flow gate,
# equivalence of the last netlist, and the own checks on it.
ci-part-flow:
	$(ci_make) views-part

ci-part-checks: ci-part-flow ci-models
	signoff run signoff/ctu_part.toml --early $(BUILD)/ctu_part/ctu_part_placed.def --out $(SIGNOFF_OUT)/ci_part_early -j $(SIGNOFF_JOBS)
	$(ci_make) timing-part gate-selftest gate-part
	$(ci_make) equivalence-part vt-share-part scan-part

# TOP
# Synthesis needs no partition views, the floorplan does. The early
# sign-off and the floorplan check need only the placed layouts.
ci-top-synth:
	$(ci_make) synth-top

ci-top-place: ci-part-flow ci-top-synth
	$(ci_make) timing-top

ci-top-early: ci-top-place
	signoff run signoff/ctu_top.toml --early $(BUILD)/ctu_top/ctu_top_placed.def --out $(SIGNOFF_OUT)/ci_top_early -j $(SIGNOFF_JOBS)
	$(ci_make) check-floorplan

ci-top-route: ci-top-place
	$(ci_make) $(BUILD)/ctu_top/final.done

ci-top-gate: ci-top-route
	$(ci_make) gate-top

ci-top-checks: ci-top-route ci-part-checks
	$(ci_make) equivalence-top vt-share-top scan-top
	$(ci_make) reset-ports RESET_PORT_NETLIST=$(BUILD)/ctu_top/final/ctu_top.v RESET_PORT_SPEF=$(BUILD)/ctu_top/final/ctu_top.spef

# HAND-OFF AND SIGN-OFF
# views: each level's GDS, LEF, Liberty, netlist, parasitics and SDC from
# its last database. signoff: every level to GDS, the sign-off command on
# each level (one whole run at a time), the second configuration of each
# level for BIST-mode power and drop, and the own checks.
.PHONY: views views-part views-top handoff-part handoff-top signoff
views: views-part handoff-part views-top handoff-top

# The own checks that a sign-off run needs besides the command's verdicts.
OWN_CHECKS = check-floorplan check-floorplan-case vt-share-part vt-share-top vt-share-selftest xcheck-part xcheck-top \
  scan-part scan-top scan-selftest gate-selftest gate-part gate-top flat-timing reset-ports ring-reset-late

# A whole run passes on SIGNOFF PASS alone. A run of some checks passes when
# every check that it ran passed.
signoff_verdict = $(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); \
  whole = sys.argv[2] == "whole"; \
  ok = report["verdict"] == "PASS" if whole else all(c["status"] == "pass" for c in report["checks"].values()); \
  sys.exit(0 if ok and report["checks"] else 1)' $(SIGNOFF_OUT)/$(1)/report.json $(2)

# Every run and check goes on after a failure; the target fails at the end if
# any did, with one verdict line each.
signoff: views
	@mkdir -p $(SIGNOFF_OUT)/own; failed=; \
	verdict() { if [ "$$2" -eq 0 ]; then echo "VERDICT $$1 PASS"; else echo "VERDICT $$1 FAIL"; failed="$$failed $$1"; fi; }; \
	signoff run signoff/ctu_part.toml --record --out $(SIGNOFF_OUT)/ctu_part -j $(SIGNOFF_JOBS); \
	$(call signoff_verdict,ctu_part,whole); verdict ctu_part $$?; \
	signoff run signoff/ctu_part_bist.toml --only power,ir --out $(SIGNOFF_OUT)/ctu_part_bist -j $(SIGNOFF_JOBS); \
	$(call signoff_verdict,ctu_part_bist,some); verdict ctu_part_bist $$?; \
	signoff run signoff/ctu_top_bist.toml --only power,ir --out $(SIGNOFF_OUT)/ctu_top_bist -j $(SIGNOFF_BIST_JOBS) & bist=$$!; \
	signoff run signoff/ctu_top.toml --record --out $(SIGNOFF_OUT)/ctu_top -j $(SIGNOFF_JOBS); \
	$(call signoff_verdict,ctu_top,whole); verdict ctu_top $$?; \
	wait $$bist; $(call signoff_verdict,ctu_top_bist,some); verdict ctu_top_bist $$?; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check > $(SIGNOFF_OUT)/own/$$check.log 2>&1; verdict $$check $$?; \
	done; \
	if [ -n "$$failed" ]; then echo "SIGN-OFF TARGET FAIL:$$failed"; exit 1; fi; \
	echo "SIGN-OFF TARGET PASS"

# FLOORPLAN AND SCAN TARGETS
FLOORPLAN_CHECK = openroad -no_init -no_splash -exit $(FLOW)/checks/check_floorplan.tcl

check-floorplan: views-part
	CHECK_LEVEL=ctu_part CHECK_DEF=$(BUILD)/ctu_part/ctu_part_placed.def CHECK_CONFIG=$(FLOW)/ctu_part/config.mk \
	  CHECK_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(MACRO_LEFS)" $(FLOORPLAN_CHECK)
	CHECK_LEVEL=ctu_top CHECK_DEF=$(BUILD)/ctu_top/ctu_top_placed.def CHECK_CONFIG=$(FLOW)/ctu_top/config.mk \
	  CHECK_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(PART_VIEWS)/ctu_part.lef" $(FLOORPLAN_CHECK)

# A hand-made partition that breaks the targets must fail on exactly the listed items.
check-floorplan-case:
	mkdir -p $(BUILD)/checks
	CHECK_LEVEL=ctu_part CHECK_DEF=tests/cases/floorplan_bad/ctu_part.def CHECK_CONFIG=tests/cases/floorplan_bad/config.mk \
	  CHECK_LEFS="$(KIT_TECH_LEF) $(KIT_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(MACRO_LEFS)" \
	  $(FLOORPLAN_CHECK) > $(BUILD)/checks/floorplan_bad.log 2>&1; test $$? -eq 1
	grep '^FAIL' $(BUILD)/checks/floorplan_bad.log | cut -d: -f1 | diff - tests/cases/floorplan_bad/failures

# PROTOCOL MODELS
# Outside CI: they need the rumur package and several minutes.
model:
	$(MAKE) -C model
