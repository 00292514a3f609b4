source /opt/signoff/sdc.tcl

# SCAN DATA PORTS
# scan_in and scan_out take the budget of their chain's clock for hold. The scan stitch puts the ring flops on chain 7 of
# each partition and on the top's last chain, and core flops on all others.
set chains [llength [get_ports scan_in*]]
foreach domain {core ring} {
  set scan_inputs($domain) {}
  set scan_outputs($domain) {}
}
for {set chain 0} {$chain < $chains} {incr chain} {
  set domain [expr {($chain < 64 && $chain % 8 == 7) || $chain == $chains - 1 ? "ring" : "core"}]
  lappend scan_inputs($domain) [get_ports "scan_in\[$chain\]"]
  lappend scan_outputs($domain) [get_ports "scan_out\[$chain\]"]
}

# ENGINE PORTS
set core [at_mean_arrival core_clk]
set core_inputs [concat [get_ports {eng*_upd_valid eng*_upd_data*}] $scan_inputs(core)]
set core_outputs [concat [get_ports {eng*_upd_ready eng*_vrd_valid eng*_vrd_data*}] $scan_outputs(core)]
set_input_delay {*}$core -max 380 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 380 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# RING PORTS
set ring [at_mean_arrival ring_clk]
set ring_inputs [concat [get_ports {ring_in_valid ring_in_data*}] $scan_inputs(ring)]
set ring_outputs [concat [get_ports {ring_out_valid ring_out_data*}] $scan_outputs(ring)]
set_input_delay {*}$ring -max 2000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 2000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# SCAN DATA SETUP OUTSIDE SHIFT
# With scan_en held at 0, scan_in reaches only the deselected scan leg of the
# first flop of each chain, and scan_out shows the last flop of a chain, which
# nothing outside reads until shift. Their setup paths on core_clk and
# ring_clk are therefore false; hold stays checked, and shift times them on
# scan_clk. The chains run 900 um from the north pins, which no core budget
# covers.
set_false_path -setup -from [concat $scan_inputs(core) $scan_inputs(ring)] -to [get_clocks {core_clk ring_clk}]
set_false_path -setup -from [get_clocks {core_clk ring_clk}] -to [concat $scan_outputs(core) $scan_outputs(ring)]
