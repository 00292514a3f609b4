foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and blocks about 700 pixels high, without wires; with the
# supply grid alone where asked.
set die [[ord::get_db_block] getDieArea]
set resolution [expr {[ord::dbu_to_microns [$die dy]] / 700.0}]
set grid [expr {[info exists ::env(PICTURE_GRID)] && $::env(PICTURE_GRID)}]
set options [list {{Misc/Detailed view} true} {{Misc/Instances/names} false}]
if {$grid} {
  foreach kind {Signal Clock Reset Analog Scan} {
    lappend options [list Nets/$kind false]
  }
} else {
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
      lappend options [list Layers/[$layer getName] false]
    }
  }
}
set arguments {}
foreach option $options {
  lappend arguments -display_option $option
}
save_image -resolution $resolution {*}$arguments $::env(PICTURE_PNG)
