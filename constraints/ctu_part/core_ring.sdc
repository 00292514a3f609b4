source /opt/signoff/sdc.tcl

# CORE PORTS
# scan_in and scan_out carry nothing while scan_en is low, and take the budget
# of their chain's clock. The scan stitch puts the ring flops on chain 7, and
# the core flops on chains 0 to 6.
set core [at_mean_arrival core_clk]
set core_inputs [get_ports {core_rst_n upd_valid upd_data* upd_set* upd_sig* upd_engine* vrd_credit* part_id*
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {upd_credit vrd_valid vrd_data* vrd_engine*
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 300 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 300 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# RING PORTS
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data* scan_in[7]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data* scan_out[7]}]
set_input_delay {*}$ring -max 3000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 3000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs
