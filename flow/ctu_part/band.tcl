# RESERVED M6 BAND
# The top routes the engine buses across every partition in this band, so no
# partition signal wire may use M6 there. The blockage is made after the
# power grid, so that the grid's M6 straps cross the band too: without them
# the middle of the band was fed over 37 um of M5 alone and dropped 46 mV.
set block [ord::get_db_block]
set die [$block getDieArea]
lassign $::env(RESERVED_M6_BAND) band_bottom band_top
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M6] \
  [$die xMin] [ord::microns_to_dbu $band_bottom] [$die xMax] [ord::microns_to_dbu $band_top]
