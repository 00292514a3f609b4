# SLVT SHARE
# Each level is counted in its newest layout, the hand-off DEF once it is
# routed and the placed DEF before. Both levels within the limit keep the
# whole chip within it.
PYTHON ?= python3
newest_def = $(lastword $(wildcard $(BUILD)/$(1)/$(1)_placed.def $(BUILD)/$(1)/final/$(1).def))
VT_LAYOUT_ctu_part ?= $(call newest_def,ctu_part)
VT_LAYOUT_ctu_top ?= $(call newest_def,ctu_top)

.PHONY: vt-share-part vt-share-top vt-share-selftest

vt-share-part:
	$(PYTHON) $(ROOT)/flow/checks/vt_share.py $(or $(VT_LAYOUT_ctu_part),$(BUILD)/ctu_part/ctu_part_placed.def)

vt-share-top:
	$(PYTHON) $(ROOT)/flow/checks/vt_share.py $(or $(VT_LAYOUT_ctu_top),$(BUILD)/ctu_top/ctu_top_placed.def)

# A layout with half its cells in SLVT must fail.
vt-share-selftest:
	! $(PYTHON) $(ROOT)/flow/checks/vt_share.py $(ROOT)/tests/cases/vt_share/slvt_heavy.def
