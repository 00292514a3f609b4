FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)
include $(FLOW_DIR)/kit.mk
include $(FLOW_DIR)/partition.mk

export DESIGN_NAME = ctu_part
export DESIGN_NICKNAME = ctu_part

# LIBRARIES AND CORNERS
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# FLOORPLAN
# Width and height are multiples of the site (54 nm) and row (270 nm) and of
# the M4 and M5 track pitch (48 nm), so that the mirrored copies at the top
# stay on its tracks. 147.744 um holds the 147.6 um of port band, macro
# columns and channels; 220.32 um holds the 210 um way columns with 5.2 um at
# each end.
export DIE_AREA = 0 0 147.744 220.32
export CORE_AREA = 0 0 147.744 220.32
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/dont_use.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/ctu_part/floorplan.tcl

# MACROS
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/ctu_part/macro_place.tcl
export MACRO_PLACE_HALO = 1.5 1.5
export MACRO_ROWS_HALO_X = 1.5
# The corridor between stacked macros (see the macro placement script) is
# 8.64 um high, and no row may stand in it.
export MACRO_ROWS_HALO_Y = 4.4

# PINS
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/ctu_part/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# POWER GRID
export PDN_TCL = $(FLOW_DIR)/ctu_part/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/ctu_part/band.tcl
export MACRO_MASTERS = $(MACRO_NAMES)

# PLACEMENT
export PLACE_DENSITY = 0.60
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/dont_use.tcl

# SCAN
# Chains are stitched by location after the first global placement.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_MAX_CHAIN_LENGTH ?= 1000

# CLOCK TREE, ROUTING AND FINISHING
include $(FLOW_DIR)/ctu_part/route.mk
