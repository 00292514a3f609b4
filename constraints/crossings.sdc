# CORE AND RING CROSSINGS
# core_clk and ring_clk are asynchronous. Every crossing goes through a
# synchronizer or a ring node's Gray-pointer FIFO, so hold is not checked, and
# setup is bounded by one core period so that pointer bits and FIFO words stay
# within one cycle of each other.
set_max_delay 840 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Bound on the ring to core crossings, for the same reason.
set_max_delay 840 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Core to ring: asynchronous, synchronized at the receiver, no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Ring to core: asynchronous, synchronized at the receiver, no hold relation.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
