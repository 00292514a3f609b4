# Murphi models of the update protocol and the partition pipeline, checked with rumur.

BUILD ?= $(abspath ../build/model)
THREADS ?= 4
TIME_LIMIT ?= 300
RUMUR ?= rumur
CC ?= cc

RUMUR_FLAGS := --deadlock-detection stuck --threads $(THREADS)
CFLAGS_MODEL := -O2 -mcx16

CHECKS := update_protocol partition_pipeline partition_pipeline_two_slots

# Failing forms: each undoes one rule of the models, and the check named
# with it must catch it.
FAILING := drain_frees_bit bitmap_not_written no_reclaim no_expiry syn_keeps_passed_bits \
  syn_passes_drain no_hold_back bist_during_drain park_keeps_slot no_forward_four one_drain_register

drain_frees_bit.model := update_protocol
drain_frees_bit.edit := s/^  DRAIN_HOLDS_BIT: true;/  DRAIN_HOLDS_BIT: false;/
drain_frees_bit.expect := eviction skips an update

bitmap_not_written.model := update_protocol
bitmap_not_written.edit := s/^  ALLOCATION_WRITES_BITMAP: true;/  ALLOCATION_WRITES_BITMAP: false;/
bitmap_not_written.expect := read of undefined value

no_reclaim.model := update_protocol
no_reclaim.edit := s/^  STRANDED_RECLAIM: true;/  STRANDED_RECLAIM: false;/
no_reclaim.expect := liveness property

no_expiry.model := update_protocol
no_expiry.edit := s/^  PARKED_EXPIRY: true;/  PARKED_EXPIRY: false;/
no_expiry.expect := deadlock

syn_keeps_passed_bits.model := update_protocol
syn_keeps_passed_bits.edit := s/^  SYN_CLEARS_PASSED_BITS: true;/  SYN_CLEARS_PASSED_BITS: false;/
syn_keeps_passed_bits.expect := every bitmap bit belongs to an update of its flow in the window

syn_passes_drain.model := update_protocol
syn_passes_drain.edit := s/^  SYN_WAITS_FOR_DRAIN: true;/  SYN_WAITS_FOR_DRAIN: false;/
syn_passes_drain.expect := drained update is not in order

no_hold_back.model := update_protocol
no_hold_back.edit := s/ & HoldBackClear(k, a, e)$$//
no_hold_back.expect := verdict matches two outstanding updates

bist_during_drain.model := update_protocol
bist_during_drain.edit := s/^  bist_left > 0 & NoDrainPending()$$/  bist_left > 0/
bist_during_drain.expect := drained update finds its flow gone

park_keeps_slot.model := partition_pipeline
park_keeps_slot.edit := s/^  PARK_RETURNS_SLOT: true;/  PARK_RETURNS_SLOT: false;/
park_keeps_slot.expect := liveness property

no_forward_four.model := partition_pipeline
no_forward_four.edit := s/^  FORWARD_FROM_FOUR_AHEAD: true;/  FORWARD_FROM_FOUR_AHEAD: false;/
no_forward_four.expect := pipeline differs from one update at a time

one_drain_register.model := partition_pipeline
one_drain_register.edit := s/^  DRAINS: 2;/  DRAINS: 1;/
one_drain_register.expect := drain buffer overflow

.PHONY: all failing clean
.SECONDARY:
.SECONDEXPANSION:

all: $(CHECKS:%=$(BUILD)/%.pass)
	@for check in $(CHECKS); do \
	  printf '%-32s %s\n' $$check "$$(grep -h 'states, .* rules fired' $(BUILD)/$$check.log | sed 's/^[[:space:]]*//')"; \
	done

$(BUILD):
	mkdir -p $@

$(BUILD)/%.m: %.m | $(BUILD)
	cp $< $@

# the same pipeline with the two merge credits an engine that the specification gives
$(BUILD)/partition_pipeline_two_slots.m: partition_pipeline.m | $(BUILD)
	sed 's/^  SLOTS: 1; /  SLOTS: 2; /' $< > $@
	grep -q '^  SLOTS: 2; ' $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS_MODEL) -o $@ $< -lpthread

# A pass needs exit status 0 and the verifier's own line; a time-out or crash fails.
$(BUILD)/%.pass: $(BUILD)/%.verifier
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	echo "$* took $$(( $$(date +%s) - start )) s, exit $$status"; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	  grep -A3 -E 'error trace|violated|not hit' $(BUILD)/$*.log | head -20; \
	  echo "FAIL $* (log in $(BUILD)/$*.log)"; exit 1; \
	fi
	@touch $@

failing: $(FAILING:%=$(BUILD)/failing_%.caught)

# Covers are removed from a failing form, so that an unreached cover does
# not stand in for the check.
$(BUILD)/failing_%.m: $$($$*.model).m Makefile | $(BUILD)
	grep -v '^ *cover ' $< > $@.base
	sed -e '$($*.edit)' $@.base > $@
	! cmp -s $@.base $@

$(BUILD)/failing_%.caught: $(BUILD)/failing_%.verifier
	@rm -f $@
	@timeout $(TIME_LIMIT) $< > $(BUILD)/failing_$*.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ] || ! grep -q '$($*.expect)' $(BUILD)/failing_$*.log; then \
	  echo "FAIL failing form $* not caught: exit $$status, no '$($*.expect)' in $(BUILD)/failing_$*.log"; exit 1; \
	fi; \
	echo "caught $*: $($*.expect)"
	@touch $@

clean:
	rm -rf $(BUILD)
