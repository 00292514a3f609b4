# ROUTED REPAIR
# laypnr's own repair on the routed database. The generic round of the ECO
# script (repair on the first extraction, then one reroute) left the
# partition 47 ps worse than it found it, because the rerouted nets detoured
# round the reserved band. This one extracts and routes again after each
# round and takes back a round that loses.
# A level may ask the ECO round for a wider hold margin than the flow's.
set eco_hold_margin $::env(HOLD_SLACK_MARGIN)
if {[info exists ::env(ECO_HOLD_SLACK_MARGIN)]} {
  set eco_hold_margin $::env(ECO_HOLD_SLACK_MARGIN)
}
# A level may also leave slew and capacitance to its own stages. At the top,
# placement buffers the long nets and the slew stage mends what routing
# leaves; the routed repair had spent 14 rounds there on some 5,500 nets over
# the partitions that it wants faster for crosstalk (RSZ-9972), which no
# sign-off limit asks for.
set design_args {}
if {[info exists ::env(ECO_SKIP_DESIGN)] && $::env(ECO_SKIP_DESIGN)} {
  set design_args -skip_design
}
repair_routed_timing -more_rounds -all_gains {*}$design_args \
  -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $eco_hold_margin \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt]
