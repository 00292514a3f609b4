# The partitions' clock pins stay on the tree. Its builder delivers each
# partition's clock early by the timing view's latest sink; the hook after
# the tree delays each pin to the partition's mean register insertion
# instead, in steps of one buffer of about 30 ps at the slow corner.
export PARTITION_CLOCKS = $(WORK_HOME)/../ctu_part/views/ctu_part_slow_clocks.txt
export PARTITION_MASTER = ctu_part
export PARTITION_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
export PARTITION_CLOCK_STEP = 30
include $(FLOW_DIR)/route.mk

# ROUTING
# Read at the floorplan, where the flow stores the layers' capacity.
export FASTROUTE_TCL = $(FLOW_DIR)/ctu_top/route_layers.tcl
# The repair after global routing added buffers in the spine's middle rows,
# where 6,100 nets cross 7,150 tracks, and the incremental route then
# overflowed (GRT-0232). Timing is repaired on the routed database instead.
export SKIP_INCREMENTAL_REPAIR = 1
# The ECO round repairs hold to 20 ps: timed flat, with each partition's own
# netlist and parasitics, a verdict bit from a partition into the verdict
# lane held 3.8 ps less than against the partition's timing view (shift, FF).
export ECO_HOLD_SLACK_MARGIN = 20
# Placement's repair cuts the long spine nets and the slew stage mends what
# routing leaves, so the ECO round repairs timing alone.
export ECO_SKIP_DESIGN = 1

# FINISHING
# The platform gives M8 and M9 no resistance, which stops the final report's
# supply analysis; the hook sets the extraction rules' values.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/ctu_top/final_rc.tcl
export ADDITIONAL_GDS = $(WORK_HOME)/../ctu_part/final/ctu_part.gds
