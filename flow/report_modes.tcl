# TIMING OF ONE MODE
# A fresh session for each mode, with the mode's own SDC and both corners. A
# placed database is timed on placement estimates. A routed one is timed on
# its extracted parasitics, read for each corner, against its built tree.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source [expr {[info exists ::env(TIMING_SOURCE)] ? $::env(TIMING_SOURCE) : "3_place"}]
read_db $::env(RESULTS_DIR)/$source.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set spef $::env(RESULTS_DIR)/$source.spef
if {[file exists $spef]} {
  set ::clock_tree_built 1
  foreach corner [sta::scenes] {
    read_spef -corner [$corner name] $spef
  }
  read_sdc $::env(MODE_SDC)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(MODE_SDC)
  estimate_parasitics -placement
}

set mode $::env(MODE)
set out $::env(REPORT_DIR)
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $out/${mode}_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/${mode}_hold.txt
report_checks -path_delay max -group_path_count 500 -format end -scene slow > $out/${mode}_ends.txt
report_check_types -max_slew -max_capacitance -violators > $out/${mode}_drv.txt
check_setup -verbose -unconstrained_endpoints > $out/${mode}_unconstrained.txt

set summary [open $out/summary_$mode.txt w]
foreach corner [sta::scenes] {
  set name [$corner name]
  puts $summary [format "%-6s %-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $mode $name \
    [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] [worst_slack -min -scene $name]]
}
close $summary
