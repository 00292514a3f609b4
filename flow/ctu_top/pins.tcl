# ENGINE PINS
# Engine port k leaves on the west edge (k < 4) or the east edge, at the
# height of the reserved M6 band of its row, row (k mod 4) * rows / 4, so that
# its bus crosses one partition on M6.
set block [ord::get_db_block]
set rows 0
set band_bottom_of {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ctu_part"} {
    incr rows
  }
}
set rows [expr {($rows + 1) / 2}]
lassign $::env(RESERVED_M6_BAND) band_bottom band_top
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ctu_part" && [regexp {\[([0-9]+)\\?\]} [$inst getName] -> index]} {
    dict set band_bottom_of [expr {$index % $rows}] [ord::dbu_to_microns [[$inst getBBox] yMin]]
  }
}

set names {}
foreach port [get_ports *] {
  lappend names [get_full_name $port]
}
proc bus_bits {names bus} {
  return [lsort -dictionary [lsearch -all -inline -glob $names "$bus\\\[*"]]
}

# Each engine's pins are spread evenly over its band, on M6 tracks, in the
# order valid, ready, update bits, verdict strobe, verdict bits. They are
# placed explicitly because the pin placer keeps off the partitions' outline
# on every layer, although M6 is open there. The partitions' M6 supply
# straps cross the band, and a pin on a track beside one had to step up to
# M7 at the die's edge, where the router left 34 cut-spacing and off-die
# markers, so those tracks are skipped.
set die [$block getDieArea]
set m6_pitch 0.064
set m6_offset 0.016

# Heights, in um, that the partition's M6 supply shapes cover, one pitch of
# margin included
set strap_spans {}
set partition_master [[ord::get_db] findMaster ctu_part]
foreach mterm [$partition_master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] ne "M6"} continue
      lappend strap_spans [list [expr {[ord::dbu_to_microns [$shape yMin]] - $m6_pitch}] \
        [expr {[ord::dbu_to_microns [$shape yMax]] + $m6_pitch}]]
    }
  }
}
proc free_track {y spans} {
  foreach span $spans {
    if {$y >= [lindex $span 0] && $y <= [lindex $span 1]} {
      return 0
    }
  }
  return 1
}
for {set engine 0} {$engine < 8} {incr engine} {
  set row [expr {($engine % 4) * $rows / 4}]
  set x [expr {$engine < 4 ? [ord::dbu_to_microns [$die xMin]] : [ord::dbu_to_microns [$die xMax]]}]
  set bottom [expr {[dict get $band_bottom_of $row] + $band_bottom}]
  set top [expr {[dict get $band_bottom_of $row] + $band_top}]
  set engine_pins [concat eng${engine}_upd_valid eng${engine}_upd_ready [bus_bits $names eng${engine}_upd_data] \
    eng${engine}_vrd_valid [bus_bits $names eng${engine}_vrd_data]]
  set first_track [expr {int(ceil(($bottom - $m6_offset) / $m6_pitch)) + 1}]
  set last_track [expr {int(floor(($top - $m6_offset) / $m6_pitch)) - 1}]
  set row_bottom [dict get $band_bottom_of $row]
  set usable {}
  for {set track $first_track} {$track <= $last_track} {incr track} {
    set y [expr {$m6_offset + $track * $m6_pitch}]
    if {[free_track [expr {$y - $row_bottom}] $strap_spans]} {
      lappend usable $y
    }
  }
  set count [llength $engine_pins]
  if {[llength $usable] < $count} {
    utl::error FLW 945 "Engine $engine has [llength $usable] free M6 tracks for $count pins"
  }
  for {set index 0} {$index < $count} {incr index} {
    set y [lindex $usable [expr {round(double($index) * ([llength $usable] - 1) / ($count - 1))}]]
    place_pin -pin_name [lindex $engine_pins $index] -layer M6 -location [list $x $y] -force_to_die_boundary
  }
}

# NORTH PINS
# Clocks, resets, the ring and the test pins leave through the north strip.
set north_pins [lsearch -all -inline -not -glob $names "eng*"]
set_io_pin_constraint -pin_names $north_pins -region top:*
foreach bus {ring_in_data ring_out_data} {
  set_io_pin_constraint -pin_names [bus_bits $names $bus] -group -order
}
