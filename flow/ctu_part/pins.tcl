# PARTITION PINS
# Every pin is on the spine (west) edge, in three groups that follow the
# top's spine: the update port in the lower third, where the top's arbiter
# stands; the verdict port, the credits and the ring in the upper third; the
# clocks, resets, strap and test pins in the reserved band between them. Each
# group keeps its buses together and in order.
lassign $::env(RESERVED_M6_BAND) band_bottom band_top
set height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMax]]

# The supply pins are the grid's M6 straps and are left alone.
set names {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend names [$bterm getName]
  }
}
proc bus_bits {names bus} {
  return [lsort -dictionary [lsearch -all -inline -regexp $names "^$bus\(\\\[|\$\)"]]
}

set update {}
foreach bus {upd_valid upd_data upd_set upd_sig upd_engine} {
  lappend update {*}[bus_bits $names $bus]
}
set verdict {}
foreach bus {vrd_valid vrd_data vrd_engine upd_credit vrd_credit ring_in_valid ring_in_data ring_out_valid ring_out_data} {
  lappend verdict {*}[bus_bits $names $bus]
}
set other {}
foreach name $names {
  if {$name ni $update && $name ni $verdict} {
    lappend other $name
  }
}

# Each pin is placed at a fixed height, spread evenly over its group's stretch
# of the edge on the M4 tracks and in bus order. Left to the pin placer, the
# clock, reset and test pins moved by up to 13 um when only the macros moved,
# and the top, routed against the earlier abstract, no longer met them.
set block [ord::get_db_block]
set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
lassign [$grid getGridPatternY 0] track_origin track_count track_step
# A pin keeps clear of the rows' supply rails, where the grid's via stacks
# put M4 pads beside the edge.
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
proc on_track {y origin step row_height} {
  set dbu [ord::microns_to_dbu $y]
  set track [expr {round(double($dbu - $origin) / $step)}]
  foreach shift {0 1 -1 2 -2 3 -3} {
    set candidate [ord::dbu_to_microns [expr {$origin + ($track + $shift) * $step}]]
    set to_rail [expr {abs($candidate - $row_height * round($candidate / $row_height))}]
    if {$to_rail >= 0.07} {
      return $candidate
    }
  }
  utl::error FLW 920 "No track clear of the rails near $y um"
}
foreach {group bottom top} [list $update 0.0 $band_bottom $other $band_bottom $band_top $verdict $band_top $height] {
  set count [llength $group]
  set pitch [expr {($top - $bottom) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    set y [on_track [expr {$bottom + ($index + 0.5) * $pitch}] $track_origin $track_step $row_height]
    place_pin -pin_name [lindex $group $index] -layer M4 -location [list 0.042 $y] -pin_size {0.084 0.024}
  }
}
