# CLOSING STAGE ON THE OPEN EXTRACTOR'S PARASITICS
# The top's last stage. The router's own extraction and the open extractor
# read the same wires differently: on the top of commit a21ce72, the open
# one gave 6% less capacitance in all, but up to 24 ps less setup slack on
# single paths (the credit path to part_vrd_credit[38] at -0.57 ps, where
# the flow read +23.6 ps). This stage reads the slew stage's database with
# the open extractor's parasitics at every corner, takes each setup
# endpoint under CLOSE_SETUP_MARGIN at the slow corner, and gives the
# combinational cells on its worst path the fastest threshold voltage of
# their size. That keeps each cell's footprint and pins, so no cell moves
# and no wire changes, and the parasitics stay valid. A swap is taken back
# where the worst hold path through the cell falls under CLOSE_HOLD_MARGIN
# and below what it was.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_1_fill.sdc

set ::clock_tree_built 1
foreach corner [sta::scenes] {
  read_spef -corner [$corner name] $::env(CLOSE_SPEF)
}
source $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]

set margin $::env(CLOSE_SETUP_MARGIN)
set hold_margin $::env(CLOSE_HOLD_MARGIN)
set out_dir $::env(CLOSE_RESULTS_DIR)
file mkdir $out_dir

proc path_slack {delay args} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {[llength $ends] == 0} {
    return 1e9
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

proc under {margin} {
  return [llength [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 \
    -endpoint_path_count 1]]
}

set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
set under_before [under $margin]
utl::info FLW 980 [format "Before the closing stage: setup %.1f ps, hold %.1f ps, %d endpoints under %s ps" \
  $setup_before $hold_before $under_before $margin]

set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

# The fastest flavour of a cell's size, or nothing.
proc fastest {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base]} {
    return ""
  }
  set fast [get_lib_cells -quiet */${base}SL]
  if {[llength $fast] == 0} {
    return ""
  }
  return [get_name [lindex $fast 0]]
}

set swapped {}
set kept_back 0
set ends [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 \
  -endpoint_path_count 1 -sort_by_slack]
foreach end $ends {
  set pin [$end pin]
  # Swaps on earlier paths may have lifted this one.
  set slack [path_slack max -to $pin]
  if {$slack >= $margin} {
    continue
  }
  set path [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1] 0]
  # Cells are kept as objects: their names hold brackets, which a lookup
  # by name would read as a pattern.
  set cells {}
  foreach point [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {[llength $cell] == 0} {
      continue
    }
    set name [get_full_name $cell]
    if {[dict exists $registers $name] || [dict exists $cells $name]} {
      continue
    }
    dict set cells $name $cell
  }
  dict for {name cell} $cells {
    set master [get_property $cell ref_name]
    set fast [fastest $master]
    if {$fast eq ""} {
      continue
    }
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set hold_was [path_slack min -through $outputs]
    replace_cell $cell $fast
    set hold_now [path_slack min -through $outputs]
    if {$hold_now < $hold_margin && $hold_now < $hold_was} {
      replace_cell $cell $master
      incr kept_back
      continue
    }
    lappend swapped [list $name $master $fast]
  }
}

set report [open $::env(REPORTS_DIR)/close_swaps.txt w]
foreach row $swapped {
  puts $report [join $row " "]
}
close $report
utl::info FLW 981 [format "Closing stage: %d cells took the fastest threshold voltage, %d swaps taken back for hold" \
  [llength $swapped] $kept_back]
utl::info FLW 982 [format "After the closing stage: setup %.1f ps, hold %.1f ps, %d endpoints under %s ps" \
  [worst_slack -max] [worst_slack -min] [under $margin] $margin]

write_db $out_dir/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $out_dir/6_1_fill.sdc
