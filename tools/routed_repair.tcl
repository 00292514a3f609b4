# ROUTED REPAIR
# laypnr's own repair on the routed database. The generic round of the ECO
# script (repair on the first extraction, then one reroute) left the
# partition 47 ps worse than it found it, because the rerouted nets detoured
# round the reserved band. This one extracts and routes again after each
# round and takes back a round that loses.
repair_routed_timing -more_rounds -all_gains \
  -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt]
