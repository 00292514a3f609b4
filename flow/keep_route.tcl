# ROUTED DATABASE
# Written before the flow's check for unrouted nets, so that a route that
# does not close can still be read and its violations located.
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
