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

# PARTITION PORT REGIONS
# The update pins of a partition lie in the lower third of its row and the
# verdict pins in the upper third, on the spine edge. Each partition's
# arbiter, which drives the update pins from its port register, stands on the
# partition's half of the spine beside the update pins, and the verdict
# register, its clock gate and the credit register beside the verdict pins.
# Unbounded, the placer drew the arbiters toward the lanes' sources, up to
# 500 um from the pins, and the partition inputs arrived 559 to 744 ps after
# the clock against the 300 ps that the partition is promised.
set port_members {}
foreach inst [$block getInsts] {
  if {[regexp {^g_arbiter\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
    dict lappend port_members update$index $inst
  } elseif {[regexp {^g_verdict_lane\\?\[([0-9]+)\\?\]\.(data_q|target_q|u_clock_gate)} [$inst getName] -> index]} {
    dict lappend port_members verdict$index $inst
  } elseif {[regexp {^part_vrd_credit\\?\[([0-9]+)\\?\]} [$inst getName] -> bit]} {
    # One credit bit an engine, eight to a partition
    dict lappend port_members verdict[expr {$bit / 8}] $inst
  }
}
dict for {index inst} $partitions {
  set box [$inst getBBox]
  set row_bottom [ord::dbu_to_microns [$box yMin]]
  set row_top [ord::dbu_to_microns [$box yMax]]
  if {[$inst getOrient] eq "MY"} {
    set x0 [expr {$spine_left + $corridor}]
    set x1 [expr {$spine_left + $half - $gap}]
  } else {
    set x0 [expr {$spine_right - $half + $gap}]
    set x1 [expr {$spine_right - $corridor}]
  }
  foreach {kind y0 y1} [list update $row_bottom [expr {$row_bottom + $band_bottom - $gap}] \
                          verdict [expr {$row_bottom + $band_top + $gap}] $row_top] {
    if {![dict exists $port_members $kind$index]} {
      utl::error FLW 953 "No cells found for the $kind port of partition $index"
    }
    set region [odb::dbRegion_create $block ${kind}_port$index]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
      [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
    set group [odb::dbGroup_create $region ${kind}_port$index]
    foreach member [dict get $port_members $kind$index] {
      $group addInst $member
    }
    utl::info FLW 952 [format "Partition %d %s port: %5d cells in %.1f %.1f %.1f %.1f" $index $kind \
      [llength [dict get $port_members $kind$index]] $x0 $y0 $x1 $y1]
  }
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
