FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)
include $(FLOW_DIR)/kit.mk
include $(FLOW_DIR)/partition.mk

export DESIGN_NAME = ctu_top
export DESIGN_NICKNAME = ctu_top

# LIBRARIES AND CORNERS
# The partition comes in as a hard block with its own views.
PARTITION_VIEWS = $(WORK_HOME)/../ctu_part/views
export ADDITIONAL_LEFS = $(PARTITION_VIEWS)/ctu_part.lef
export ADDITIONAL_LIBS = $(PARTITION_VIEWS)/ctu_part_slow.lib
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/ctu_part_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/ctu_part_fast.lib
# The top's repair sized its clock gates up to ICGx8DC, whose layout breaks
# the deck's ACTIVE.AUX.1 (11 markers in the first routed top's sign-off
# windows, each on one of these gates). The partition's gates stay at ICGx5.
override DONT_USE_CELLS += ICGx*DC_ASAP7_75t_*

# FLOORPLAN
# Two columns of four partitions (147.744 um wide) beside a 69.984 um spine,
# four rows of 220.32 um with 9.984 um channels, and a north strip of 20 um.
export DIE_AREA = 0 0 365.472 931.23
export CORE_AREA = 0 0 365.472 931.23
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/dont_use.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/ctu_top/floorplan.tcl

# PARTITIONS
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/ctu_top/macro_place.tcl
export MACRO_PLACE_HALO = 1.0 1.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/ctu_top/spine_regions.tcl

# PINS
# Engine ports leave on M6 through the partitions' reserved bands; the ring,
# scan, clock and reset pins are on the north edge.
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/ctu_top/pins.tcl
export IO_PLACER_H = M6
export IO_PLACER_V = M5

# POWER GRID
export PDN_TCL = $(FLOW_DIR)/ctu_top/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/ctu_top/place_repair.tcl
export SPINE_MAX_WIRE_LENGTH = 115
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/ctu_top/port_buffers.tcl

# SCAN
# Chains are stitched by location after the first global placement.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_MAX_CHAIN_LENGTH ?= 1000

# CLOCK TREE, ROUTING AND FINISHING
include $(FLOW_DIR)/ctu_top/route.mk
