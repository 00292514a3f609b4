# SIMULATOR AND CHECK SETTINGS
POPPY ?= poppy
PYTHON ?= python3
CHECK_THREADS ?= 2
CHECKS = $(BUILD)/checks
check_results = $(BUILD)/$(1)/results/asap7/$(1)/base

.PHONY: xcheck-part xcheck-top xcheck-part-netlist xcheck-top-netlist xcheck-part-bad xcheck-part-netlist-bad \
        scan-part scan-top scan-selftest flat-timing flat-timing-mean flat-timing-placed clock-arrivals

# $(call simulate,TOP,ARGUMENTS,LOG) compiles and runs at once, in four states.
# It exits 1 on $error or a failed assertion.
simulate = cd $(ROOT) && $(POPPY) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --top $(1) $(2) > $(3) 2>&1

# $(call passes,COMMAND,LOG,LINE) fails unless the command succeeds and its
# log holds the verdict line.
passes = { $(1) && grep '$(3)' $(2); } || { grep -sv '^ *Time:' $(2) | tail -20; exit 1; }

# $(call fails,COMMAND,LOG,LINE) is for a bad input: the command must fail,
# and its log must hold the line.
fails = ! ( $(1) ) && grep -A 1 -m 1 '$(3)' $(2) && tail -1 $(2) | grep FAIL

# CELL MODELS
# The kit models RVT cells only. The run-time copy repeats every model for
# each Vt, and gives flops and latches 20 ps from clock to output, so that
# data cannot race a clock that passes more zero-delay cells.
SIM_KIT_FILES = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
SIM_CELLS = $(CHECKS)/models/cells.v
SIM_MODELS = -nospecify -v $(SIM_CELLS) tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv

$(SIM_CELLS): $(SIM_KIT_FILES)
	mkdir -p $(@D)
	for vt in $(KIT_VT_TAGS); do \
	  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e 's/^\(\s*\)buf (\(QN*\), /\1buf #0.02 (\2, /' $^; \
	done > $@

# NETLISTS FROM THE LAYOUT
# Each level's newest database is written out as Verilog: the hand-off copy
# once the ECO round has run, the newest stage before.
newest_db = $(lastword $(wildcard $(addprefix $(call check_results,$(1))/,3_place.odb 4_cts.odb 5_route.odb 6_final.odb) \
  $(BUILD)/$(1)/final/$(1).odb))
CHECK_DB_ctu_part ?= $(call newest_db,ctu_part)
CHECK_DB_ctu_top ?= $(call newest_db,ctu_top)
CHECK_NETLIST_ctu_part = $(CHECKS)/netlist/ctu_part.v
CHECK_NETLIST_ctu_top = $(CHECKS)/netlist/ctu_top.v

# $(call netlist_rule,LEVEL)
define netlist_rule
$(CHECK_NETLIST_$(1)): $(CHECK_DB_$(1)) $(ROOT)/flow/checks/write_netlist.tcl
	@test -n "$(CHECK_DB_$(1))" || { echo "$(1) has no placed database"; exit 1; }
	mkdir -p $$(@D)
	NETLIST_DB=$(CHECK_DB_$(1)) NETLIST_OUT=$$@ \
	  $(LAYPNR) -no_init -threads $(CHECK_THREADS) -exit $(ROOT)/flow/checks/write_netlist.tcl > $$@.log 2>&1
endef
$(foreach level,ctu_part ctu_top,$(eval $(call netlist_rule,$(level))))

# FOUR-STATE RESET CHECK
# Every flop starts at X. +x_reset=core or +x_reset=ring releases that reset
# to X in place of 1, which the check must catch.
XCHECK_DIR = $(CHECKS)/xcheck
XCHECK_ARGS ?=
XCHECK_DESIGN_rtl_ctu_part = -f rtl/ctu_part.f
XCHECK_DESIGN_rtl_ctu_top = -f rtl/ctu_top.f
XCHECK_DESIGN_netlist_ctu_part = $(CHECK_NETLIST_ctu_part)
XCHECK_DESIGN_netlist_ctu_top = $(CHECK_NETLIST_ctu_top) $(CHECK_NETLIST_ctu_part)

# $(call xcheck,LEVEL,VIEW,PLUSARGS,LOG)
xcheck = $(call simulate,$(1)_xcheck,$(SIM_MODELS) $(XCHECK_DESIGN_$(2)_$(1)) \
  tests/xcheck/ctu_xcheck_pkg.sv tests/xcheck/ctu_xcheck_ring.sv tests/xcheck/$(1)_xcheck.sv $(3),$(XCHECK_DIR)/$(4).log)

xcheck-part: $(SIM_CELLS)
	mkdir -p $(XCHECK_DIR)
	$(call passes,$(call xcheck,ctu_part,rtl,$(XCHECK_ARGS),ctu_part_rtl),$(XCHECK_DIR)/ctu_part_rtl.log,XCHECK PASS)

xcheck-top: $(SIM_CELLS)
	mkdir -p $(XCHECK_DIR)
	$(call passes,$(call xcheck,ctu_top,rtl,$(XCHECK_ARGS),ctu_top_rtl),$(XCHECK_DIR)/ctu_top_rtl.log,XCHECK PASS)

xcheck-part-netlist: $(SIM_CELLS) $(CHECK_NETLIST_ctu_part)
	mkdir -p $(XCHECK_DIR)
	$(call passes,$(call xcheck,ctu_part,netlist,$(XCHECK_ARGS),ctu_part_netlist),$(XCHECK_DIR)/ctu_part_netlist.log,XCHECK PASS)

xcheck-top-netlist: $(SIM_CELLS) $(CHECK_NETLIST_ctu_top) $(CHECK_NETLIST_ctu_part)
	mkdir -p $(XCHECK_DIR)
	$(call passes,$(call xcheck,ctu_top,netlist,$(XCHECK_ARGS),ctu_top_netlist),$(XCHECK_DIR)/ctu_top_netlist.log,XCHECK PASS)

# Bad inputs. The RTL hides an X reset behind its if statements, so there it
# shows as a credit pulsed in reset. In the netlist it reaches the outputs as X.
xcheck-part-bad: $(SIM_CELLS)
	mkdir -p $(XCHECK_DIR)
	$(call fails,$(call xcheck,ctu_part,rtl,+x_reset=core,ctu_part_rtl_bad),$(XCHECK_DIR)/ctu_part_rtl_bad.log,credit in reset)

xcheck-part-netlist-bad: $(SIM_CELLS) $(CHECK_NETLIST_ctu_part)
	mkdir -p $(XCHECK_DIR)
	$(call fails,$(call xcheck,ctu_part,netlist,+x_reset=ring,ctu_part_netlist_bad),\
	  $(XCHECK_DIR)/ctu_part_netlist_bad.log,unknown ring valid)

# PARTITION BENCHES AND RING RESET
# The partition's bench for reused keys, updates that overtake a reused key's
# SYN, updates that a SYN passes, arrival numbers that wrap and the expiry of
# a run of parked updates, which sign-off runs as an extra bench, one run at
# a time.
# The ring reset check holds the top's ring reset synchronizer over one edge,
# so it reaches inside the design and is not a sign-off bench.
BENCH_DIR = $(CHECKS)/bench
RING_RESET_DIR = $(CHECKS)/ring_reset
PART_BENCH_FILES = -f rtl/ctu_part.f tb/ctu_ref_pkg.sv tb/ctu_ring_master.sv tb/ctu_tb_clocks.sv tb/ctu_tb_traffic.sv \
  tb/ctu_part_cases_tb.sv

# $(call part_bench,PLUSARGS,LOG)
part_bench = $(call simulate,ctu_part_cases_tb,$(SIM_MODELS) $(PART_BENCH_FILES) $(1),$(2))

# $(call expiry_run,PARKED,TIMEOUT)
expiry_log = $(BENCH_DIR)/expiry_$(1)_$(2).log
expiry_run = $(call passes,$(call part_bench,+test=expiry +parked=$(1) +timeout=$(2),$(call expiry_log,$(1),$(2))),\
  $(call expiry_log,$(1),$(2)),^BENCH PASS) && grep '^FIGURE' $(call expiry_log,$(1),$(2))

# $(call part_run,TEST)
part_run = $(call passes,$(call part_bench,+test=$(1),$(BENCH_DIR)/$(1).log),$(BENCH_DIR)/$(1).log,^BENCH PASS)

.PHONY: bench-reuse bench-overtake bench-strand bench-wrap bench-expiry ring-reset-late

bench-reuse: $(SIM_CELLS)
	mkdir -p $(BENCH_DIR)
	$(call part_run,reuse)

bench-overtake: $(SIM_CELLS)
	mkdir -p $(BENCH_DIR)
	$(call part_run,overtake)

bench-strand: $(SIM_CELLS)
	mkdir -p $(BENCH_DIR)
	$(call part_run,strand)

bench-wrap: $(SIM_CELLS)
	mkdir -p $(BENCH_DIR)
	$(call part_run,wrap)

bench-expiry: $(SIM_CELLS)
	mkdir -p $(BENCH_DIR)
	$(call expiry_run,21,256)
	$(call expiry_run,25,512)
	$(call expiry_run,10,256)

# The top's bench for the outcomes of the sequence stage in every partition,
# for updates that overtake a reused key's SYN, for parked updates that a
# SYN passes, at every bit of the parking bitmap and at the BIST flush, and
# for arrival numbers that wrap
TOP_CASES_FILES = -f rtl/ctu_top.f tb/ctu_ref_pkg.sv tb/ctu_ring_master.sv tb/ctu_tb_clocks.sv tb/ctu_tb_traffic.sv \
  tb/ctu_top_cases_tb.sv

# $(call top_cases_run,TEST)
top_cases_log = $(BENCH_DIR)/top_$(1).log
top_cases_run = $(call passes,$(call simulate,ctu_top_cases_tb,$(SIM_MODELS) $(TOP_CASES_FILES) +test=$(1),\
  $(call top_cases_log,$(1))),$(call top_cases_log,$(1)),^BENCH PASS)

.PHONY: bench-top-cases
bench-top-cases: $(SIM_CELLS)
	mkdir -p $(BENCH_DIR)
	$(call top_cases_run,cases)
	$(call top_cases_run,overtake)
	$(call top_cases_run,strand)
	$(call top_cases_run,mask)
	$(call top_cases_run,wrap)
	$(call top_cases_run,flush)

ring-reset-late: $(SIM_CELLS)
	mkdir -p $(RING_RESET_DIR)
	$(call passes,$(call simulate,ring_reset_late_tb,$(SIM_MODELS) -f rtl/ctu_top.f tb/ctu_ref_pkg.sv tb/ctu_tb_clocks.sv \
	  tests/ring_reset/ring_reset_late_tb.sv,$(RING_RESET_DIR)/ring_reset_late.log),$(RING_RESET_DIR)/ring_reset_late.log,^RING RESET PASS)

# SCAN SHIFT
# The chains are traced in the netlist, and a bench written from the trace
# shifts a pattern through all of them at once.
SCAN_DIR = $(CHECKS)/scan
SCAN_TOP_CHAINS = $(shell sed -n 's/.*parameter int SCAN_TOP_CHAINS = \([0-9]*\).*/\1/p' $(ROOT)/rtl/ctu_top.sv)
NUM_PARTITIONS = $(shell sed -n 's/.*parameter int NUM_PARTITIONS = \([0-9]*\).*/\1/p' $(ROOT)/rtl/ctu_top.sv)
SCAN_NETLISTS_ctu_part ?= $(CHECK_NETLIST_ctu_part)
SCAN_NETLISTS_ctu_top ?= $(CHECK_NETLIST_ctu_top) $(CHECK_NETLIST_ctu_part)
SCAN_ARGS_ctu_part = --chains 8 --clock core_clk --clock ring_clk --high core_rst_n --high ring_rst_n
SCAN_ARGS_ctu_top = --chains $$((8 * $(NUM_PARTITIONS) + $(SCAN_TOP_CHAINS))) --clock scan_clk \
  --high core_rst_n --high ring_rst_n

# $(call scan_shift,NETLISTS,ARGUMENTS,DIR)
scan_shift = mkdir -p $(3) && \
  $(PYTHON) $(ROOT)/flow/checks/scan_chains.py $(1) $(2) --report $(3)/chains.txt --bench $(3)/scan_shift_tb.sv && \
  $(call simulate,scan_shift_tb,$(SIM_MODELS) $(1) $(3)/scan_shift_tb.sv,$(3)/shift.log)

scan-part: $(SIM_CELLS) $(SCAN_NETLISTS_ctu_part)
	$(call passes,$(call scan_shift,$(SCAN_NETLISTS_ctu_part),$(SCAN_ARGS_ctu_part),$(SCAN_DIR)/ctu_part),\
	  $(SCAN_DIR)/ctu_part/shift.log,SCAN SHIFT PASS)

scan-top: $(SIM_CELLS) $(SCAN_NETLISTS_ctu_top)
	$(call passes,$(call scan_shift,$(SCAN_NETLISTS_ctu_top),$(SCAN_ARGS_ctu_top),$(SCAN_DIR)/ctu_top),\
	  $(SCAN_DIR)/ctu_top/shift.log,SCAN SHIFT PASS)

# Two small chains pass, one flop's scan input tied low fails the trace, and
# one flop's scan enable tied low fails the shift.
SCAN_CASE = $(ROOT)/tests/cases/scan_chains/small.v
SCAN_CASE_DIR = $(SCAN_DIR)/selftest
scan-selftest: $(SIM_CELLS)
	mkdir -p $(SCAN_CASE_DIR)
	sed "s/\.SI(a1_buf)/.SI(1'b0)/" $(SCAN_CASE) > $(SCAN_CASE_DIR)/broken.v
	sed "/chain0_flop1/,/;/s/\.SE(scan_en)/.SE(1'b0)/" $(SCAN_CASE) > $(SCAN_CASE_DIR)/blocked.v
	$(call passes,$(call scan_shift,$(SCAN_CASE),--chains 2 --clock clk,$(SCAN_CASE_DIR)/good),\
	  $(SCAN_CASE_DIR)/good/shift.log,SCAN SHIFT PASS)
	! $(PYTHON) $(ROOT)/flow/checks/scan_chains.py $(SCAN_CASE_DIR)/broken.v --chains 2
	$(call fails,$(call scan_shift,$(SCAN_CASE_DIR)/blocked.v,--chains 2 --clock clk,$(SCAN_CASE_DIR)/blocked),\
	  $(SCAN_CASE_DIR)/blocked/shift.log,SCAN SHIFT FAIL)

# FLAT TIMING
# Both levels' netlists with each copy of the partition under its own
# parasitics, a session for each mode and corner. The inputs default to the
# sign-off run's final netlists and parasitics.
FLAT_DIR = $(CHECKS)/flat
FLAT_MODES = func bist shift
FLAT_CORNERS = SS FF
FLAT_NETLIST_ctu_top ?= $(BUILD)/signoff/ctu_top/layout/final.v
FLAT_NETLIST_ctu_part ?= $(BUILD)/signoff/ctu_part/layout/final.v
flat_spef = $(BUILD)/signoff/$(1)/parasitics/$(2).spef
FLAT_CLOCKS ?= propagated
# The port budgets count from the top's own reference register: its resolved
# constraints in the views name that register for every budget, so the flat
# check reads those. The mode's source constraints would measure the mean over
# both levels' registers, the partitions' among them.
flat_sdc = $(call views_dir,ctu_top)/ctu_top_$(1).sdc
# Timing repair also places SLVT cells, which synthesis leaves out.
flat_libs = $(call kit_libs,$(1)) $(MACRO_LIBS) \
  $(foreach library,$(call kit_libs,$(1)),$(if $(findstring _LVT_,$(library)),$(subst _LVT_,_SLVT_,$(library))))

# $(call flat_session,MODE,CORNER,TOP SPEF,PARTITION SPEF,OUT[,SCRIPT])
flat_session = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS='$(call flat_libs,$(2))' \
  FLAT_TOP_NETLIST=$(FLAT_NETLIST_ctu_top) FLAT_PART_NETLIST=$(FLAT_NETLIST_ctu_part) \
  FLAT_TOP_SPEF=$(3) FLAT_PART_SPEF=$(4) FLAT_SDC=$(call flat_sdc,$(1)) \
  FLAT_CONSTRAINTS=$(ROOT)/constraints FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_OUT=$(5) \
  $(LAYPNR) -no_init -threads $(CHECK_THREADS) -exit $(ROOT)/flow/checks/$(or $(6),flat_timing).tcl > $(5)/$(1)_$(2).log 2>&1

# $(call flat_all,OUT,TOP SPEF,PARTITION SPEF) runs every mode and corner. The
# SPEF arguments name functions of the corner.
define flat_all
	rm -rf $(1) && mkdir -p $(1)
	$(foreach m,$(FLAT_MODES),$(foreach c,$(FLAT_CORNERS),\
	  { $(call flat_session,$(m),$(c),$(call $(2),$(c)),$(call $(3),$(c)),$(1)) || tail -5 $(1)/$(m)_$(c).log; };))
	cat $(foreach m,$(FLAT_MODES),$(foreach c,$(FLAT_CORNERS),$(1)/$(m)_$(c)_summary.txt)) | tee $(1)/summary.txt
	@test $$(grep -c ' PASS$$' $(1)/summary.txt) -eq $(words $(foreach m,$(FLAT_MODES),$(FLAT_CORNERS))) || \
	  { echo "FLAT TIMING FAIL"; exit 1; }
	@echo "FLAT TIMING PASS"
endef

flat_top_spef = $(call flat_spef,ctu_top,$(1))
flat_part_spef = $(call flat_spef,ctu_part,$(1))
flat-timing:
	$(call flat_all,$(FLAT_DIR)/final,flat_top_spef,flat_part_spef)

# The same with the source constraints, whose budgets count from the mean
# over both levels' registers
flat-timing-mean: flat_sdc = $(ROOT)/constraints/ctu_top/$(1).sdc
flat-timing-mean:
	$(call flat_all,$(FLAT_DIR)/mean,flat_top_spef,flat_part_spef)

# Insertion delay and skew of every tree, at both corners, without the
# timing reports
CLOCK_DIR = $(CHECKS)/clocks
clock-arrivals:
	rm -rf $(CLOCK_DIR) && mkdir -p $(CLOCK_DIR)
	$(foreach m,func shift,$(foreach c,$(FLAT_CORNERS),\
	  $(call flat_session,$(m),$(c),$(call flat_top_spef,$(c)),$(call flat_part_spef,$(c)),$(CLOCK_DIR),clock_arrivals) &&)) true
	cat $(CLOCK_DIR)/*_clocks.txt

# Placed stand-in: the newest databases with wires estimated from placement
# and ideal clocks, until both levels are routed.
FLAT_PLACED_DIR = $(FLAT_DIR)/placed
$(FLAT_PLACED_DIR)/%.spef: $(CHECKS)/netlist/%.v $(ROOT)/flow/checks/placed_spef.tcl
	mkdir -p $(@D)
	SPEF_LIBS='$(call flat_libs,SS) $(PART_VIEWS)/ctu_part_slow.lib' SPEF_DB=$(CHECK_DB_$*) SPEF_OUT=$@ \
	  PLATFORM_DIR=$(KIT_DIR) $(LAYPNR) -no_init -threads $(CHECK_THREADS) -exit $(ROOT)/flow/checks/placed_spef.tcl > $@.log 2>&1

flat_placed_top = $(FLAT_PLACED_DIR)/ctu_top.spef
flat_placed_part = $(FLAT_PLACED_DIR)/ctu_part.spef
flat-timing-placed: FLAT_NETLIST_ctu_top = $(CHECK_NETLIST_ctu_top)
flat-timing-placed: FLAT_NETLIST_ctu_part = $(CHECK_NETLIST_ctu_part)
flat-timing-placed: FLAT_CLOCKS = ideal
flat-timing-placed: flat_sdc = $(ROOT)/constraints/ctu_top/$(1).sdc
flat-timing-placed: $(FLAT_PLACED_DIR)/ctu_top.spef $(FLAT_PLACED_DIR)/ctu_part.spef
	$(call flat_all,$(FLAT_PLACED_DIR)/timing,flat_placed_top,flat_placed_part)

# RESET ASSERTION AT THE ENGINE PORTS
# Ready and the verdict strobe fall through each port's own synchronizer
# clear, and must be low before the edge at which the logic behind the port
# takes its reset. The top is timed alone with the partition's timing view,
# since every path of the check lies in the top, and one corner a session.
# The inputs default to the sign-off run's, as for flat timing; a % in the
# SPEF name stands for the corner.
RESET_PORT_DIR = $(CHECKS)/reset_ports
# Core periods from the first edge that samples the north synchronizer's
# output to the edge that resets the logic behind the ports: two hold stages,
# the timed reset register and the row register, which the ingress samples.
RESET_PORT_PERIODS ?= 4
# Ready and the verdict strobe fall within this time of core_rst_n falling.
RESET_PORT_BOUND_PS ?= 2000
RESET_PORT_NETLIST ?= $(FLAT_NETLIST_ctu_top)
RESET_PORT_SPEF ?= $(call flat_spef,ctu_top,%)
RESET_PORT_VIEWS ?= $(PART_VIEWS)
reset_port_view = $(RESET_PORT_VIEWS)/ctu_part_$(if $(filter FF,$(1)),fast,slow).lib

# $(call reset_port_session,CORNER)
reset_port_session = RESET_PORT_CORNER=$(1) RESET_PORT_LIBS='$(call flat_libs,$(1)) $(call reset_port_view,$(1))' \
  RESET_PORT_NETLIST=$(RESET_PORT_NETLIST) RESET_PORT_SPEF=$(subst %,$(1),$(RESET_PORT_SPEF)) \
  RESET_PORT_SDC=$(ROOT)/constraints/ctu_top/func.sdc RESET_PORT_PERIODS=$(RESET_PORT_PERIODS) \
  RESET_PORT_BOUND=$(RESET_PORT_BOUND_PS) RESET_PORT_OUT=$(RESET_PORT_DIR)/$(1) \
  $(LAYPNR) -no_init -threads $(CHECK_THREADS) -exit $(ROOT)/flow/checks/reset_ports.tcl > $(RESET_PORT_DIR)/$(1).log 2>&1

.PHONY: reset-ports
reset-ports:
	rm -rf $(RESET_PORT_DIR) && mkdir -p $(RESET_PORT_DIR)
	@status=0; \
	$(foreach c,$(FLAT_CORNERS),{ $(call reset_port_session,$(c)) && grep -q '^RESET PORTS PASS$$' $(RESET_PORT_DIR)/$(c).log; } || status=1; \
	  grep -E '^(Error|$(c) )' $(RESET_PORT_DIR)/$(c).log || echo "$(c): no result, see $(RESET_PORT_DIR)/$(c).log";) \
	if [ $$status -eq 0 ]; then echo "RESET PORTS PASS"; else echo "RESET PORTS FAIL"; exit 1; fi
