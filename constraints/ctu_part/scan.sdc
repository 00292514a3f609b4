source /opt/signoff/sdc.tcl

# SCAN CLOCK PORTS
# Every data port is on scan_clk in shift. scan_in and scan_out run straight
# to the top's pins, whose own budget is 4.0 ns, and the top's wire takes up
# to 2.0 ns more, so 6.0 ns lie outside the partition.
set scan [at_mean_arrival scan_clk]
set data_inputs [all_inputs -no_clocks]
set_input_delay {*}$scan -max 6000 -add_delay $data_inputs
set_input_delay {*}$scan -min 0 -add_delay $data_inputs
set_output_delay {*}$scan -max 6000 -add_delay [all_outputs]
set_output_delay {*}$scan -min 0 -add_delay [all_outputs]
