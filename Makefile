ROOT := $(abspath .)
BUILD := $(ROOT)/build
FLOW := $(ROOT)/flow
RUNS := $(ROOT)/runs

include $(FLOW)/kit.mk
include $(ROOT)/tools/tools.mk
include $(ROOT)/tools/sim.mk
include $(FLOW)/checks/checks.mk

.PHONY: all synth-part floorplan-part place-part timing-part views-part \
        synth-top floorplan-top place-top timing-top clean-part clean-top FORCE
all: timing-part timing-top

# CONSTRAINTS
# The flow SDC of a level times every mode at once; the placed timing is
# reported once more with each mode's own SDC.
FLOW_SDC_ctu_part = $(ROOT)/constraints/ctu_part/flow.sdc
FLOW_SDC_ctu_top = $(ROOT)/constraints/ctu_top/flow.sdc
MODES := func bist shift
mode_sdc = $(ROOT)/constraints/$(1)/$(2).sdc

# SOURCES
FILE_LIST_ctu_part ?= $(ROOT)/rtl/ctu_part.f
FILE_LIST_ctu_top ?= $(ROOT)/rtl/ctu_top.f
sources = $(FILE_LIST_$(1)) $(foreach file,$(shell sed -e 's/[#].*//' -e '/^[[:space:]]*$$/d' $(FILE_LIST_$(1)) 2>/dev/null),\
  $(if $(filter /%,$(file)),$(file),$(ROOT)/$(file)))

# CONTENT STAMPS
# A stage's .hash file is rewritten only when the hash of its inputs' content
# changes, so a rebuilt input with the same content redoes nothing.
# $(call stamp,FILES,SETTINGS)
define stamp
	@mkdir -p $(@D)
	@cat $(1) > $@.all
	@{ sha256sum < $@.all; echo '$(2)'; } > $@.new && rm $@.all
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

results = $(BUILD)/$(1)/results/asap7/$(1)/base
floorplan_inputs = $(FLOW)/kit.mk $(FLOW)/partition.mk $(FLOW)/$(1)/config.mk $(ROOT)/tools/tools.mk $(FLOW)/scan_swap.tcl $(FLOW)/dont_use.tcl \
  $(filter-out %/pins.tcl %/port_buffers.tcl,$(wildcard $(FLOW)/$(1)/*.tcl))
place_inputs = $(FLOW)/scan_stitch.tcl $(wildcard $(FLOW)/$(1)/pins.tcl $(FLOW)/$(1)/port_buffers.tcl) $(FLOW)/write_def.tcl

# SYNTHESIS
# $(call synth_rules,LEVEL,LIBS,BLACKBOXES)
define synth_rules
$(BUILD)/$(1)/synth.hash: FORCE
	$$(call stamp,$$(call sources,$(1)) $(FLOW_SDC_$(1)) $(ROOT)/tools/synth.tcl $(ROOT)/tools/tools.mk $(FLOW)/kit.mk,$(2) $(3) $$(SYNTH_DONT_USE) $$(SYNTH_EFFORT))

$(BUILD)/$(1)/synth.done: $(BUILD)/$(1)/synth.hash
	rm -rf $(BUILD)/$(1)/synth && mkdir -p $(BUILD)/$(1)/synth
	$$(call synthesize,$(1),$(FILE_LIST_$(1)),$(FLOW_SDC_$(1)),$(2),$(3),$(BUILD)/$(1)/synth) || \
	  { tail -20 $(BUILD)/$(1)/synth/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]' $(BUILD)/$(1)/synth/synth.log
	tclsh $(FLOW)/unit_counts.tcl $(BUILD)/$(1)/synth/$(1).v > $(BUILD)/$(1)/synth/units.txt
	cat $(BUILD)/$(1)/synth/units.txt
	touch $$@
endef

# FLOORPLAN, MACRO AND PIN PLACEMENT, POWER GRID
# The netlist and SDC go in as the flow's synthesis results.
# $(call floorplan_rules,LEVEL,PREREQUISITES,INPUT_FILES)
define floorplan_rules
$(BUILD)/$(1)/floorplan.hash: $(BUILD)/$(1)/synth.done $(2) FORCE
	$$(call stamp,$(BUILD)/$(1)/synth/$(1).v $(FLOW_SDC_$(1)) $$(call floorplan_inputs,$(1)) $(3),$$(FLOW_DONT_USE))

$(BUILD)/$(1)/floorplan.done: $(BUILD)/$(1)/floorplan.hash
	rm -rf $(BUILD)/$(1)/results $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports $(BUILD)/$(1)/objects
	mkdir -p $(call results,$(1))
	cp $(BUILD)/$(1)/synth/$(1).v $(call results,$(1))/1_2_yosys.v
	echo 'source $(FLOW_SDC_$(1))' > $(call results,$(1))/1_2_yosys.sdc
	$$(call orfs,$(1),do-1_synth do-floorplan) > $(BUILD)/$(1)/floorplan.log 2>&1 || \
	  { tail -30 $(BUILD)/$(1)/floorplan.log; exit 1; }
	touch $$@
endef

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

$(BUILD)/$(1)/timing.done: $(BUILD)/$(1)/place.done $(foreach m,$(MODES),$(call mode_sdc,$(1),$(m)))
	mkdir -p $(BUILD)/$(1)/timing
	$$(foreach m,$(MODES),MODE=$$(m) MODE_SDC=$$(call mode_sdc,$(1),$$(m)) REPORT_DIR=$(BUILD)/$(1)/timing \
	  $$(call pnr_script,$(1),$(FLOW)/report_modes.tcl,3_9_timing_$$(m)) &&) true
	cat $(BUILD)/$(1)/timing/summary_*.txt
	touch $$@
endef

# PARTITION
PART_LIBS = $(KIT_SLOW_LIBS) $(MACRO_LIBS)
BLOCK_LEFS_ctu_part = $(MACRO_LEFS)
$(eval $(call synth_rules,ctu_part,$(PART_LIBS),))
$(eval $(call floorplan_rules,ctu_part,,))
$(eval $(call place_rules,ctu_part))

synth-part: $(BUILD)/ctu_part/synth.done
floorplan-part: $(BUILD)/ctu_part/floorplan.done
place-part: $(BUILD)/ctu_part/place.done $(RUNS)/ctu_part_placed.png
timing-part: $(BUILD)/ctu_part/timing.done

# PARTITION VIEWS
# Abstract LEF and one Liberty a corner (slow, typical, fast), each corner in a
# session of its own.
PART_VIEWS := $(BUILD)/ctu_part/views
$(BUILD)/ctu_part/views.hash: $(BUILD)/ctu_part/place.done FORCE
	$(call stamp,$(BUILD)/ctu_part/place.hash $(FLOW)/views.tcl $(call mode_sdc,ctu_part,func),)

$(BUILD)/ctu_part/views.done: $(BUILD)/ctu_part/views.hash
	mkdir -p $(PART_VIEWS)
	$(foreach c,slow typical fast,VIEW_CORNER=$(c) VIEW_DIR=$(PART_VIEWS) VIEW_SOURCE=3_place VIEW_SDC=$(call mode_sdc,ctu_part,func) \
	  $(call pnr_script,ctu_part,$(FLOW)/views.tcl,3_9_views_$(c)) &&) true
	touch $@

views-part: $(BUILD)/ctu_part/views.done

# TOP
# The partition is a black box in synthesis and a hard block in layout.
TOP_LIBS = $(KIT_SLOW_LIBS)
BLOCK_LEFS_ctu_top = $(PART_VIEWS)/ctu_part.lef
$(eval $(call synth_rules,ctu_top,$(TOP_LIBS),ctu_part))
PART_VIEW_FILES = $(PART_VIEWS)/ctu_part.lef $(PART_VIEWS)/ctu_part_slow.lib $(PART_VIEWS)/ctu_part_fast.lib
$(eval $(call floorplan_rules,ctu_top,$(BUILD)/ctu_part/views.done,$(PART_VIEW_FILES)))
$(eval $(call place_rules,ctu_top))

synth-top: $(BUILD)/ctu_top/synth.done
floorplan-top: $(BUILD)/ctu_top/floorplan.done
place-top: $(BUILD)/ctu_top/place.done $(RUNS)/ctu_top_placed.png
timing-top: $(BUILD)/ctu_top/timing.done

clean-part:
	rm -rf $(BUILD)/ctu_part
clean-top:
	rm -rf $(BUILD)/ctu_top

# CONTINUOUS INTEGRATION
# Each signoff run gets its own folder, since a run empties its folder first.
SIGNOFF_OUT := $(BUILD)/signoff
CI_SIGNOFF_ONLY ?= lock,design,bench

.PHONY: ci ci-bench ci-flow ci-early ci-checks model

ci: ci-bench ci-flow ci-early ci-checks

ci-bench:
	signoff run signoff/ctu_part.toml --only $(CI_SIGNOFF_ONLY) --out $(SIGNOFF_OUT)/ci_part_bench
	signoff run signoff/ctu_top.toml --only $(CI_SIGNOFF_ONLY) --out $(SIGNOFF_OUT)/ci_top_bench

ci-flow: timing-part timing-top

ci-early: ci-flow
	signoff run signoff/ctu_part.toml --early $(BUILD)/ctu_part/ctu_part_placed.def --out $(SIGNOFF_OUT)/ci_part_early
	signoff run signoff/ctu_top.toml --early $(BUILD)/ctu_top/ctu_top_placed.def --out $(SIGNOFF_OUT)/ci_top_early

ci-checks: ci-flow
	$(MAKE) vt-share-part vt-share-top vt-share-selftest xcheck-part xcheck-top scan-part scan-top

# PROTOCOL MODELS
# Outside CI: they need the rumur package and several minutes.
model:
	$(MAKE) -C model
