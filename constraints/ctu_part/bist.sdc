# CLOCKS
create_clock -name core_clk -period 840 [get_ports core_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

# MODE
# Scan is off in BIST. The collar selects stay free, so the functional legs,
# the BIST legs and the select tree are all timed.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

set here [file dirname [info script]]
source [file join $here .. margins.sdc]
source [file join $here memories.sdc]
source [file join $here core_ring.sdc]
source [file join $here .. crossings.sdc]
