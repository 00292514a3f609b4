# ECO ROUND ON THE ROUTED DATABASE
# Reads the routed level with its extracted parasitics, repairs what still
# fails, reroutes only the nets that changed, and hands the database on as
# the fill stage of the ECO variant, whose final report and GDS follow.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# CONSTRAINTS AGAINST THE ROUTED TREE
set spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
foreach corner [sta::scenes] {
  read_spef -corner [$corner name] $spef
}
source $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
set slew_before [sta::max_slew_violation_count]
utl::info FLW 950 [format "Before the ECO: setup %.1f ps, hold %.1f ps, %d slew violations" \
  $setup_before $hold_before $slew_before]

# RESERVED BAND
# The blockage that kept the partition's routing off M6 in the reserved band
# has done its work once the last route is in. The checker counts the supply
# straps that cross it as shorts, so it is taken out.
proc open_band {} {
  lassign $::env(RESERVED_M6_BAND) band_bottom band_top
  foreach obstruction [[ord::get_db_block] getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6" && [$box yMin] == [ord::microns_to_dbu $band_bottom]
        && [$box yMax] == [ord::microns_to_dbu $band_top]} {
      odb::dbObstruction_destroy $obstruction
    }
  }
}

set eco_dir $::env(ECO_RESULTS_DIR)
file mkdir $eco_dir
set repair [expr {$setup_before < 0 || $hold_before < 0 || $slew_before > 0}]
if {!$repair} {
  utl::info FLW 951 "Nothing to repair, the routed database stands as it is"
}

# REPAIR
# Fill goes first so that the new cells find room. The tool layer may name a
# routed repair of its own, which routes and extracts again as it goes.
# Otherwise only the nets whose pins change or move lose their wires, and
# the router redoes just those.
proc pin_places {} {
  set places {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach pin [$net getITerms] {
      lappend pins [[$pin getInst] getName]/[[$pin getMTerm] getName]@[[$pin getInst] getLocation]
    }
    dict set places [$net getName] [lsort $pins]
  }
  return $places
}

if {$repair} {
  remove_fillers
  if {[info exists ::env(PNR_ROUTED_REPAIR_TCL)] && $::env(PNR_ROUTED_REPAIR_TCL) ne ""} {
    source $::env(PNR_ROUTED_REPAIR_TCL)
  } else {
    set before [pin_places]
    global_route -start_incremental
    repair_design
    repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100
    detailed_placement
    set after [pin_places]

    set block [ord::get_db_block]
    set touched 0
    dict for {name pins} $after {
      if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
        continue
      }
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr touched
    }
    utl::info FLW 952 "Rerouting $touched nets whose pins changed or moved"
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $eco_dir/maze.log \
      -droute_end_iter 64 -verbose 1
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
}

open_band
if {$repair} {
  drt::check_drc -output_file $::env(REPORTS_DIR)/eco_route_drc.rpt
}

# WRITE
write_db $eco_dir/6_1_fill.odb
write_sdc -no_timestamp $eco_dir/6_1_fill.sdc
