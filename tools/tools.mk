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

# $(call synth_clock_notes,LOG) prints gatesyn's notes on the clock: the
# estimate against the period (FLOW-040) and a clock that it aims below,
# since a path is out of reach (FLOW-042).
synth_clock_notes = grep -E 'FLOW-04[0-2]' $(1) || true

# $(call synthesize,TOP,FILE_LIST,SDC,LIBS,BLACKBOXES,OUT_DIR)
synthesize = SYNTH_TOP='$(1)' SYNTH_FILE_LIST='$(2)' SYNTH_SDC='$(3)' SYNTH_SDC_DIR=$(ROOT)/constraints \
  SYNTH_LIBS='$(4)' SYNTH_BLACKBOXES='$(5)' SYNTH_OUT_DIR='$(6)' \
  SYNTH_LEFS='$(KIT_TECH_LEF) $(KIT_CELL_LEF)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
  SYNTH_TIE_HIGH='$(SYNTH_TIE_HIGH)' SYNTH_TIE_LOW='$(SYNTH_TIE_LOW)' \
  SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
  $(GATESYN) --run-record $(6)/run.json $(ROOT)/tools/synth.tcl > $(6)/synth.log 2>&1

# PLACE AND ROUTE
# The ORFS make flow runs every step in laypnr, from the netlist above.
# Runs repeat exactly only at a fixed thread count.
PNR_THREADS ?= 6
# laypnr's tree builder trades skew for slack unless it is bounded. The
# bound, 25 ps, keeps the registers on port paths well inside signoff's
# 30 ps window.
PNR_CTS_OPTIONS ?= -max_skew 25
# Repair settings of both levels, read at the floorplan.
PNR_SETTINGS_ctu_part ?= $(ROOT)/tools/repair_settings.tcl
PNR_SETTINGS_ctu_top ?= $(ROOT)/tools/repair_settings.tcl
# The ECO round's repair on the routed database, at both levels.
PNR_ROUTED_REPAIR ?= $(ROOT)/tools/routed_repair.tcl
# $(call orfs,LEVEL,TARGETS)
orfs = PNR_SETTINGS_TCL=$(PNR_SETTINGS_$(1)) PNR_ROUTED_REPAIR_TCL=$(PNR_ROUTED_REPAIR) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) FLOW_VARIANT=base \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(PNR_THREADS) \
  SYNTH_NETLIST_FILES=$(BUILD)/$(1)/synth/$(1).v SDC_FILE=$(FLOW_SDC_$(1)) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' PNR_CTS_OPTIONS='$(PNR_CTS_OPTIONS)' $(2)

# $(call pnr_script,LEVEL,SCRIPT,LOG) runs one Tcl script in the flow's environment
pnr_script = $(call orfs,$(1),RUN_SCRIPT=$(2) RUN_LOG_NAME_STEM=$(3) run) > /dev/null

# Pictures come from the open viewer, which reads the DEF.
# $(call picture,DEF,PNG,LEFS,LOG)
picture = QT_QPA_PLATFORM=offscreen PICTURE_DEF='$(1)' PICTURE_PNG='$(2)' PICTURE_LEFS='$(3)' \
  $(OPENROAD_VIEWER) -no_init -exit $(ROOT)/flow/picture.tcl > $(4) 2>&1

# EQUIVALENCE
# eqcheck proves a level's last layout netlist against its RTL, with the
# synthesis stages as hints. Registers are matched by the search (mode
# replace), since the reference names some registers after their wires. It
# refuses paths through a symbolic link and inputs in its working folder, so
# it runs in the real folder with its inputs one folder below. Scan is held
# off (scan_en at 0) and the scan outputs, which the RTL ties low, are taken
# off both designs.
EQCHECK ?= eqcheck
EQUIVALENCE_THREADS ?= 8
EQCHECK_WALL ?= 1200
# $(call equivalence,LEVEL,NETLIST,FILE_LIST,LIBS,BLACKBOXES,STAGES,CLOCKS,DIR)
equivalence = set -e; dir=$$(realpath -m $(8)); rm -rf $$dir; mkdir -p $$dir/in; \
  sed -e '/^[[:space:]]*\(\#\|\/\/\)/d' -e '/^[[:space:]]*$$/d' $(3) | \
    while read -r file; do case $$file in /*) echo $$file ;; *) echo $(ROOT)/$$file ;; esac; done > $$dir/in/sources.f; \
  $(GATESYN) ref --top $(1) $(foreach lib,$(4),--lib $(lib)) $(foreach box,$(5),--blackbox $(box)) \
    --remove-port scan_out --findings $$dir/in/findings.txt -o $$dir/in/ref.v $$(cat $$dir/in/sources.f) > $$dir/ref.log 2>&1; \
  perl -0pe 's/\A([^;]*?)(?:\bscan_out,\s*|,\s*scan_out(?=\s*\)))/$$1/; s/^( *)output (\[[0-9:]*\] )?scan_out;/$$1wire $$2scan_out;/m' $(2) > $$dir/in/net.v; \
  cp -r $(6) $$dir/in/stages; \
  { echo "input_paths:"; echo "  - ['in/ref.v', 'in/ref.v.boxes']"; echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
    echo "verilog_design1_top: '$(1)'"; echo "verilog_design2_top: '$(1)'"; \
    echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(4),'$(realpath $(lib))'))]"; \
    echo "mode: replace"; echo "coarse_cells: true"; echo "golden_x: free"; \
    echo "clock: [$(subst $(eval) ,$(comma) ,$(7))]"; echo "control_rule: off"; \
    echo "constants: {scan_en: 0}"; echo "hints: ['in/stages']"; \
    echo "threads: $(EQUIVALENCE_THREADS)"; echo "budget_wall_s: $(EQCHECK_WALL)"; \
    echo "report_json: report.json"; echo "log_file: eqcheck.log"; } > $$dir/job.yaml; \
  cd $$dir && $(EQCHECK) --config job.yaml > run.log 2>&1
comma := ,

# The targets under the tool's name
.PHONY: eqcheck-part eqcheck-top
eqcheck-part: equivalence-part
eqcheck-top: equivalence-top
