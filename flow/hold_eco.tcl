# HOLD STAGE ON THE OPEN EXTRACTOR'S PARASITICS
# The top's last stage. The slew stage's hold repair can leave a few engine
# inputs a few picoseconds short at the fast corner (RSZ-0064): on the layout
# of commit b5fb179 it ended at -9.2 ps, and the sign-off read -7.8 ps on
# eng6_upd_data[182] in shift with 64 ps of setup slack on the same path.
# This stage reads the closing stage's database with the open extractor's
# parasitics and one mode's constraints, takes each hold endpoint on a cell
# under HOLD_ECO_MARGIN, and
# puts one buffer in front of its pin: the fastest of HOLD_ECO_CELLS, listed
# from fast to slow, that lifts hold over the margin while setup at the pin
# stays over HOLD_ECO_SETUP_MARGIN.
# Only the new buffers move in legalization, and only their two nets are
# routed again. The flow's constraints give scan_clk's port delays to
# core_clk, so shift mode takes a second pass with its own.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HOLD_ECO_DB) 6_1_fill.sdc

set ::clock_tree_built 1
foreach corner [sta::scenes] {
  read_spef -corner [$corner name] $::env(HOLD_ECO_SPEF)
}
source $::env(HOLD_ECO_SDC)
set_propagated_clock [all_clocks]

set margin $::env(HOLD_ECO_MARGIN)
set setup_margin $::env(HOLD_ECO_SETUP_MARGIN)
set out_dir $::env(HOLD_ECO_RESULTS_DIR)
file mkdir $out_dir
set block [ord::get_db_block]

proc pin_slack {delay pin} {
  set ends [find_timing_paths -path_delay $delay -to $pin -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return 1e9
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
set tag $::env(HOLD_ECO_PASS)
utl::info FLW 990 [format "Before the hold stage, pass %s: setup %.1f ps, hold %.1f ps" $tag $setup_before \
  $hold_before]

# BUFFERS
# Each buffer goes in as the first cell of the list and is then swapped
# through the list, which keeps the netlist edit to one insertion.
remove_fillers
global_route -start_incremental
set ends [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1 \
  -sort_by_slack]
set added {}
set touched {}
set left 0
foreach end $ends {
  set pin [$end pin]
  set name [get_full_name $pin]
  set hold_was [pin_slack min $pin]
  if {$hold_was >= $margin || [llength [get_ports -quiet $name]] > 0} {
    continue
  }
  set old_net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
  set count [llength $added]
  insert_buffer -buffer_cell [lindex $::env(HOLD_ECO_CELLS) 0] -load_pins $pin -buffer_name hold_eco_${tag}_$count \
    -net_name hold_eco_net_${tag}_$count -location [list [ord::dbu_to_microns [lindex $location 0]] \
    [ord::dbu_to_microns [lindex $location 1]]]
  set new_net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]

  # The first cell that meets both margins, else the slowest that keeps
  # setup, else the fastest
  set choice [lindex $::env(HOLD_ECO_CELLS) 0]
  foreach cell $::env(HOLD_ECO_CELLS) {
    replace_cell $buffer $cell
    if {[pin_slack max $pin] < $setup_margin} {
      break
    }
    set choice $cell
    if {[pin_slack min $pin] >= $margin} {
      break
    }
  }
  replace_cell $buffer $choice
  set hold_now [pin_slack min $pin]
  set setup_now [pin_slack max $pin]
  utl::info FLW 992 [format "%s: hold %.1f to %.1f ps, setup %.1f ps, %s" $name $hold_was $hold_now $setup_now \
    $choice]
  if {$hold_now < $margin || $setup_now < $setup_margin} {
    incr left
  }
  lappend added [get_full_name $buffer]
  lappend touched $old_net $new_net
}
utl::info FLW 993 "Pass $tag added [llength $added] buffers, $left endpoints left under a margin"

# LEGALIZATION
# Cells that were placed before stay where they are.
set new {}
foreach name $added {
  dict set new $name 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING OF THE CHANGED NETS
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/hold_eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/hold_eco_route_drc.rpt -droute_end_iter 64 -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
drt::check_drc -output_file $::env(REPORTS_DIR)/hold_eco_route_drc.rpt

write_db $out_dir/6_1_fill.odb
if {[file normalize $::env(RESULTS_DIR)] ne [file normalize $out_dir]} {
  file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $out_dir/6_1_fill.sdc
}
