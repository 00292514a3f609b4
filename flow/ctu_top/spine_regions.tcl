# ENGINE REGIONS
# Each engine port's ingress, reset synchronizer and merge queue stand on the
# half of the spine next to the engine's pins, as high as the reserved band
# that the pins come through. The timing-driven placer otherwise spreads them
# along the spine, because the hash and the lanes pull them toward the
# middle, and the 380 ps port budgets fail. Legalization keeps every other
# cell out of a region, so each region leaves a corridor along the spine's
# edge for the port buffers and the repair buffers of the port paths, and a
# gap in the middle for the lanes.
set corridor 10.0
set gap 2.0
set block [ord::get_db_block]
set core [$block getCoreArea]
lassign $::env(RESERVED_M6_BAND) band_bottom band_top

set partitions {}
set spine_left [ord::dbu_to_microns [$core xMin]]
set spine_right [ord::dbu_to_microns [$core xMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ctu_part" && [regexp {\[([0-9]+)\\?\]} [$inst getName] -> index]} {
    dict set partitions $index $inst
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
      set spine_left [expr {max($spine_left, [ord::dbu_to_microns [$box xMax]])}]
    } else {
      set spine_right [expr {min($spine_right, [ord::dbu_to_microns [$box xMin]])}]
    }
  }
}
set rows [expr {([dict size $partitions] + 1) / 2}]
set half [expr {($spine_right - $spine_left) / 2.0}]

set members {}
foreach inst [$block getInsts] {
  if {[regexp {^g_(ingress|merge|engine_reset)\\?\[([0-9]+)\\?\]} [$inst getName] -> unit engine]} {
    dict lappend members $engine $inst
  }
}

for {set engine 0} {$engine < 8} {incr engine} {
  set row [expr {($engine % 4) * $rows / 4}]
  set row_bottom [ord::dbu_to_microns [[[dict get $partitions $row] getBBox] yMin]]
  if {$engine < 4} {
    set x0 [expr {$spine_left + $corridor}]
    set x1 [expr {$spine_left + $half - $gap}]
  } else {
    set x0 [expr {$spine_right - $half + $gap}]
    set x1 [expr {$spine_right - $corridor}]
  }
  set y0 [expr {$row_bottom + $band_bottom}]
  set y1 [expr {$row_bottom + $band_top}]
  set region [odb::dbRegion_create $block engine$engine]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  set group [odb::dbGroup_create $region engine$engine]
  foreach inst [dict get $members $engine] {
    $group addInst $inst
  }
  utl::info FLW 950 [format "Engine %d: %5d cells in %.1f %.1f %.1f %.1f" $engine \
    [llength [dict get $members $engine]] $x0 $y0 $x1 $y1]
}

# CHANNELS
# No cell stands in the channels between partitions: their rows are cut back
# to the spine. Legalization would otherwise move a cell that global
# placement left over a partition into the nearest channel, up to 110 um from
# its net, instead of onto the spine.
set channels {}
dict for {index inst} $partitions {
  if {$index % $rows != 0} {
    set above [[dict get $partitions [expr {$index - 1}]] getBBox]
    lappend channels [list [[$inst getBBox] yMax] [$above yMin]]
  }
}
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach channel $channels {
    lassign $channel bottom top
    if {[$box yMin] < $bottom || [$box yMax] > $top} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set x0 [$box xMin]
    set left [expr {$x0 + int(ceil(([ord::microns_to_dbu $spine_left] - $x0) / double($site_width))) * $site_width}]
    set sites [expr {([ord::microns_to_dbu $spine_right] - $left) / $site_width}]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $left $y $orient HORIZONTAL $sites $site_width
    incr cut
    break
  }
}
utl::info FLW 951 "Cut $cut channel rows back to the spine"
