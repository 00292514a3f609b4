# CLOCK TREE
# Repair waits for the hook, which reads the level's SDC again against the
# built tree. SRAM and partition clock pins are handled in the hooks.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export LEVEL_SDC_FILE = $(FLOW_DIR)/../constraints/$(DESIGN_NAME)/flow.sdc
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets $(PNR_CTS_OPTIONS) \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# ROUTING
export MIN_CLK_ROUTING_LAYER = M4
export SKIP_REPORT_METRICS = 1
