# RESET PORTS
# core_rst_n and ring_rst_n are asserted asynchronously and drive only the
# clears of the reset synchronizers, in the north control and at each engine
# port. Release is synchronized there, so removal is not checked. The
# synchronizers beside the bottom row's engine ports stand 900 um from the
# pins, so assertion is bounded by two core periods at their clears. The
# logic behind an engine port takes its reset at the fifth core edge after
# the north synchronizer clears; the reset check of the layout times the
# path on through each port's clear to its ready and verdict strobe pins
# against that edge.
set_max_delay 1680 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# Asynchronous reset assertion: no hold or removal relation to any clock.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
