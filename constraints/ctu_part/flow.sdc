# CLOCKS
create_clock -name core_clk -period 840 [get_ports core_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
# scan_clk reaches both clock pins in shift. It is added here so that synthesis
# and layout repair the shift paths as well.
create_clock -name scan_clk -period 10000 -add [get_ports {core_clk ring_clk}]
# scan_clk replaces the other two on the same pins, so they never meet.
set_clock_groups -physically_exclusive -group [get_clocks {core_clk ring_clk}] -group [get_clocks scan_clk]

set here [file dirname [info script]]
source [file join $here .. margins.sdc]
source [file join $here memories.sdc]
source [file join $here core_ring.sdc]
source [file join $here .. crossings.sdc]
source [file join $here scan.sdc]
