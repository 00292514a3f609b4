source /opt/signoff/sdc.tcl

# SCAN CLOCK PORTS
# Every registered port is on scan_clk in shift and takes the scan budget.
set scan [at_mean_arrival scan_clk]
set data_inputs [get_ports {eng*_upd_valid eng*_upd_data* ring_in_valid ring_in_data* scan_en scan_mode scan_in*}]
set_input_delay {*}$scan -max 4000 -add_delay $data_inputs
set_input_delay {*}$scan -min 0 -add_delay $data_inputs
set_output_delay {*}$scan -max 4000 -add_delay [all_outputs]
set_output_delay {*}$scan -min 0 -add_delay [all_outputs]
