# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# MODE
# Shift: the clock muxes put scan_clk on the core and ring trees, and every
# scan flop takes its scan input.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

set here [file dirname [info script]]
source [file join $here .. margins.sdc]
source [file join $here partitions.sdc]
source [file join $here resets.sdc]
source [file join $here scan.sdc]
