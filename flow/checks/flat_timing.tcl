# FLAT TIMING OF ONE MODE AT ONE CORNER
source [file join [file dirname [info script]] flat_load.tcl]

# WHOLE DESIGN
set prefix $::env(FLAT_OUT)/${mode}_$corner
report_parasitic_annotation > ${prefix}_parasitics.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > ${prefix}_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > ${prefix}_hold.txt
report_tns -max -digits 1 > ${prefix}_tns.txt

# BOUNDARY PATHS
# A path crosses a boundary where it passes a pin of a partition instance.
# Each row names the side that launches and the side that captures.
set boundary [get_pins -of_objects $partition_cells]

proc side {pin partitions} {
  set name [get_full_name $pin]
  foreach partition $partitions {
    set path [get_full_name $partition]
    if {[string first "$path/" $name] == 0} {
      return $path
    }
  }
  return top
}

proc worst {delay} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return "none"
  }
  return [format %.1f [sta::time_sta_ui [[lindex $ends 0] slack]]]
}

set table [open ${prefix}_boundary.txt w]
puts $table [format "%-5s %-4s %-5s %-9s %9s  %-18s %-18s %s" mode corner check group slack_ps from_side to_side \
  "startpoint -> endpoint"]
foreach {check delay} {setup max hold min} {
  set ends [find_timing_paths -through $boundary -path_delay $delay -group_path_count 20 \
    -endpoint_path_count 1 -sort_by_slack]
  foreach end $ends {
    set start [$end startpoint]
    set finish [$end pin]
    puts $table [format "%-5s %-4s %-5s %-9s %9.1f  %-18s %-18s %s -> %s" $mode $corner $check \
      [$end path_group_name] [sta::time_sta_ui [$end slack]] \
      [side $start $partition_cells] [side $finish $partition_cells] \
      [get_full_name $start] [get_full_name $finish]]
  }
}
close $table

# PORT GROUPS
# The worst path through each group of partition pins, over all eight
# copies, with the side that launches it. A group that no path of a check
# crosses, such as a false path, reads "none".
set port_groups {
  upd        {upd_valid upd_data* upd_sig* upd_set* upd_engine*}
  vrd_credit {vrd_credit*}
  upd_credit {upd_credit}
  vrd        {vrd_valid vrd_data* vrd_engine*}
  ring_in    {ring_in_valid ring_in_data*}
  ring_out   {ring_out_valid ring_out_data*}
  scan_in    {scan_in*}
  scan_out   {scan_out*}
}
set table [open ${prefix}_ports.txt w]
puts $table [format "%-5s %-4s %-10s %-5s %9s  %-18s %s" mode corner ports check slack_ps from_side \
  "startpoint -> endpoint"]
dict for {group patterns} $port_groups {
  set pins {}
  foreach partition $partition_cells {
    foreach pattern $patterns {
      lappend pins {*}[get_pins -quiet "[literal [get_full_name $partition]]/$pattern"]
    }
  }
  if {[llength $pins] == 0} {
    error "no partition pin in port group $group"
  }
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      puts $table [format "%-5s %-4s %-10s %-5s %9s" $mode $corner $group $check none]
      continue
    }
    set end [lindex $ends 0]
    puts $table [format "%-5s %-4s %-10s %-5s %9.1f  %-18s %s -> %s" $mode $corner $group $check \
      [sta::time_sta_ui [$end slack]] [side [$end startpoint] $partition_cells] \
      [get_full_name [$end startpoint]] [get_full_name [$end pin]]]
  }
}
close $table

# VERDICT
# A mode and corner pass with both slacks known and not negative.
set setup [worst max]
set hold [worst min]
set verdict PASS
if {$setup eq "none" || $hold eq "none" || $setup < 0 || $hold < 0} {
  set verdict FAIL
}
set summary [open ${prefix}_summary.txt w]
puts $summary [format "%-5s %-4s setup WNS %8s ps  hold WNS %8s ps  %d partitions  %s" $mode $corner \
  $setup $hold [llength $partition_cells] $verdict]
close $summary

# CLOCK ARRIVALS
source [file join [file dirname [info script]] clock_arrivals.tcl]
