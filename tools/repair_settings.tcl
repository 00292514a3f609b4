# REPAIR SETTINGS
# laypnr keeps these in the database from the floorplan on. At the top's
# first placements its repair judged the worst spine paths out of reach
# (RSZ-9960), left 70 ends that it could have closed (RSZ-9945), and had more
# than twice the cells' area free (RSZ-9933). It now closes what it can, pays
# area for speed, and gives the long late wires room. The partition, whose
# routed paths go round the reserved band, takes the same settings.
set_opt_config -close_reachable 1 -area_per_period 20 -wide_late_nets 1
