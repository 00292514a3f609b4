# COLLAR SELECTS
# Functional use: the BIST controller's select register holds every memory
# collar at its functional leg, which removes only the BIST legs. The register
# drives the select tree from its inverted output, so QN is held high.
set_case_analysis 1 [get_pins {u_bist.bist_sel*/QN}]

source [file join [file dirname [info script]] bist.sdc]
