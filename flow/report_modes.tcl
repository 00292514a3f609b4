# PLACED TIMING OF ONE MODE
# A fresh session for each mode, with the mode's own SDC on the placed
# database, placement parasitics and both corners.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set mode $::env(MODE)
set out $::env(REPORT_DIR)
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $out/${mode}_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/${mode}_hold.txt
report_checks -path_delay max -group_path_count 500 -format end -scene slow > $out/${mode}_ends.txt
report_check_types -max_slew -max_capacitance -violators > $out/${mode}_drv.txt

set summary [open $out/summary_$mode.txt w]
foreach corner [sta::scenes] {
  set name [$corner name]
  puts $summary [format "%-6s %-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $mode $name \
    [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] [worst_slack -min -scene $name]]
}
close $summary
