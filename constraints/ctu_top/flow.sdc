# CLOCKS
create_clock -name core_clk -period 840 [get_ports core_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
# scan_mode is left free, so synthesis and layout also repair the shift paths.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
# The clock muxes pass either scan_clk or the other two, never both.
set_clock_groups -physically_exclusive -group [get_clocks {core_clk ring_clk}] -group [get_clocks scan_clk]

set here [file dirname [info script]]
source [file join $here .. margins.sdc]
source [file join $here partitions.sdc]
source [file join $here core_ring.sdc]
source [file join $here resets.sdc]
source [file join $here .. crossings.sdc]
source [file join $here scan.sdc]
