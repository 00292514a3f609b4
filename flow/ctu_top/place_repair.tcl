source [file join [file dirname [info script]] .. dont_use.tcl]

# SPINE WIRES
# Long spine nets are cut before timing repair, so that routing starts with
# every net within its slew limit. The plan's section on the spine derives
# the length from the stage pitch and the slow corner's slew limit.
estimate_parasitics -placement
repair_design -max_wire_length $::env(SPINE_MAX_WIRE_LENGTH)
