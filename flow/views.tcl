# TIMING VIEWS
# One corner in each session, so that the other corner's delays cannot leak
# into the model. The model is written from the functional mode's SDC: the
# flow SDC puts scan_clk on both clock ports, which gave ring outputs false
# arcs from core_clk. The SDC is read without its driving cells, which the
# model would otherwise count into every arc.
set view_corner $::env(VIEW_CORNER)
set ::env(CORNERS) $view_corner
# The typical corner is not one of the flow's, so its libraries are named here.
set ::env(TYPICAL_LIB_FILES) [concat $::env(TC_NLDM_LIB_FILES) $::env(VIEW_TYPICAL_LIBS)]
set ::env(CTU_TIMING_VIEW) 1
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_DB)

# A routed source has its tree and parasitics, so the model carries the
# partition's clock latency and the port budgets count from the registers'
# mean arrival. The parasitics come first, since the SDC measures that
# arrival as it is read.
source $::env(PLATFORM_DIR)/setRC.tcl
set spef [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : ""}]
if {$spef ne ""} {
  set ::clock_tree_built 1
  read_spef $spef
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(VIEW_SDC)
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

set name [current_design]

# REGISTER CLOCK ARRIVALS
# The mean arrival at the partition's registers is the insertion delay by
# which the top delivers each clock early. The timing model's
# max_clock_tree_path arc is the latest sink instead, an SRAM clock pin that
# the partition clocks well after its registers, so the figure is written
# here for each corner. An arrival is the rising edge midway between early
# and late.
set figures [open $::env(VIEW_DIR)/${name}_${view_corner}_clocks.txt w]
foreach clock [all_clocks] {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    lappend arrivals [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
  }
  if {[llength $arrivals] == 0} {
    continue
  }
  puts $figures [format "%s %d %.1f %.1f %.1f" [get_full_name $clock] [llength $arrivals] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::min {*}$arrivals] \
    [tcl::mathfunc::max {*}$arrivals]]
}
close $figures
write_timing_model -scene $view_corner -library_name ${name}_$view_corner $::env(VIEW_DIR)/${name}_$view_corner.lib

# ABSTRACT
# Every routing layer is closed over the block. The partition opens M6 in the
# reserved band, which the top's engine buses cross.
if {$view_corner eq "slow" && !$::env(VIEW_OPEN_BAND)} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
}
if {$view_corner eq "slow" && $::env(VIEW_OPEN_BAND)} {
  set lef $::env(VIEW_DIR)/$name.lef
  write_abstract_lef -bloat_occupied_layers $lef.full
  lassign $::env(RESERVED_M6_BAND) band_bottom band_top
  set die [[ord::get_db_block] getDieArea]
  set width [ord::dbu_to_microns [$die xMax]]
  set height [ord::dbu_to_microns [$die yMax]]
  set source [open $lef.full]
  set text [read $source]
  close $source
  set m6 [format "\n    LAYER M6 ;\n      RECT 0 0 %.3f %.3f ;\n      RECT 0 %.3f %.3f %.3f ;\n" \
    $width $band_bottom $band_top $width $height]
  set count [regsub {\n    LAYER M6 ;\n(\s+RECT[^\n]*\n)+} $text $m6 text]
  if {$count != 1} {
    utl::error FLW 930 "Found $count M6 obstructions in the abstract, expected one"
  }
  set target [open $lef w]
  puts -nonewline $target $text
  close $target
  file delete $lef.full
}
