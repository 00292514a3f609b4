# CLOCKS
create_clock -name core_clk -period 840 [get_ports core_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
# scan_mode is left free, so synthesis and layout also repair the shift paths.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
# The clock muxes pass either scan_clk or the other two, never both.
set_clock_groups -physically_exclusive -group [get_clocks {core_clk ring_clk}] -group [get_clocks scan_clk]
# Each mode's case analysis holds the muxes' select, so their gates check
# nothing at sign-off. With scan_mode free here, the select gets a gating
# hold check against scan_clk's falling edge, 5.2 ns short, which no repair
# can meet and which hid every other hold miss from the routed repair.
set_disable_inferred_clock_gating [get_cells {u_core_clock_mux.u_mux u_ring_clock_mux.u_mux}]

set here [file dirname [info script]]
source [file join $here .. margins.sdc]
source [file join $here partitions.sdc]
source [file join $here core_ring.sdc]
source [file join $here resets.sdc]
source [file join $here .. crossings.sdc]
source [file join $here scan.sdc]
