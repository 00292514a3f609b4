include $(FLOW_DIR)/route.mk

# ROUTING
export FASTROUTE_TCL = $(FLOW_DIR)/ctu_part/route_layers.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/keep_route.tcl
