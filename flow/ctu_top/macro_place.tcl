# PARTITIONS
# Two columns beside the spine, row 0 under the north strip. Partition p
# stands in row p mod rows, in the west column for the first half and the east
# column for the rest. The west column is mirrored (MY), so every partition's
# pin edge faces the spine.
set channel 9.984

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ctu_part"} {
    continue
  }
  if {![regexp {\[([0-9]+)\\?\]} [$inst getName] -> index]} {
    utl::error FLW 940 "Partition [$inst getName] has no index in its name"
  }
  dict set partitions $index $inst
}
set count [dict size $partitions]
set rows [expr {($count + 1) / 2}]
for {set index 0} {$index < max($count, 4)} {incr index} {
  if {![dict exists $partitions $index] || $count > 8} {
    utl::error FLW 941 "Expected partitions 0 to n-1, n from 4 to 8, found [lsort -integer [dict keys $partitions]]"
  }
}

dict for {index inst} $partitions {
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  set row [expr {$index % $rows}]
  set y [expr {$core_bottom + ($rows - 1 - $row) * ($height + $channel)}]
  if {$index < $rows} {
    set x $core_left
    set orientation MY
  } else {
    set x [expr {$core_right - $width}]
    set orientation R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 942 [format "%-20s row %d %-2s %8.3f %8.3f %8.3f %8.3f" [$inst getName] $row $orientation \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
