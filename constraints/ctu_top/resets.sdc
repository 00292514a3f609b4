# RESET PORTS
# core_rst_n and ring_rst_n are asserted asynchronously and drive only the
# clears of the reset synchronizers, in the north control and at each engine
# port. Release is synchronized there, so removal is not checked, and the
# assertion is bounded to reach every synchronizer within one core period.
set_max_delay 840 -from [get_ports {core_rst_n ring_rst_n}]
# Asynchronous reset assertion: no hold or removal relation to any clock.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
