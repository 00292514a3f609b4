# RESERVED M6 BAND
# The top routes the engine buses across every partition in this band, so no
# partition signal wire may use M6 there.
set block [ord::get_db_block]
set die [$block getDieArea]
lassign $::env(RESERVED_M6_BAND) band_bottom band_top
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M6] \
  [$die xMin] [ord::microns_to_dbu $band_bottom] [$die xMax] [ord::microns_to_dbu $band_top]

# SCAN FLOPS
source [file dirname [info script]]/../scan_swap.tcl

# TOOL SETTINGS
# Repair settings that only the place-and-route tool knows come from the tool
# layer, which names the file.
if {[info exists ::env(PNR_SETTINGS_TCL)] && $::env(PNR_SETTINGS_TCL) ne ""} {
  source $::env(PNR_SETTINGS_TCL)
}
