# SRAM CLOCK PINS
foreach entry $::sram_clock_pins {
  lassign $entry pin net
  $pin connect $net
}
utl::info FLW 941 "Hung [llength $::sram_clock_pins] SRAM clock pins back on their clock nets"
estimate_parasitics -placement

# PARTITION CLOCK DELIVERY
if {[info exists ::env(PARTITION_CLOCKS)]} {
  source [file join [file dirname [info script]] partition_clocks.tcl]
  deliver_partition_clocks 0
  detailed_placement
}

# CONSTRAINTS AGAINST THE TREE
# The port budgets count from the mean arrival at the registers, which
# exists only now that the tree is built.
set ::clock_tree_built 1
source $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SETUP AND HOLD AT BOTH CORNERS
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
