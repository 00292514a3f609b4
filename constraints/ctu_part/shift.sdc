# CLOCKS
# In shift the top's clock muxes put scan_clk on both clock pins.
create_clock -name scan_clk -period 10000 [get_ports {core_clk ring_clk}]

# MODE
# Shift: every scan flop takes its scan input.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

set here [file dirname [info script]]
source [file join $here .. margins.sdc]
source [file join $here memories.sdc]
source [file join $here scan.sdc]
