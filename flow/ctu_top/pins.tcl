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
# on every layer, although M6 is open there.
set die [$block getDieArea]
set m6_pitch 0.064
set m6_offset 0.016
for {set engine 0} {$engine < 8} {incr engine} {
  set row [expr {($engine % 4) * $rows / 4}]
  set x [expr {$engine < 4 ? [ord::dbu_to_microns [$die xMin]] : [ord::dbu_to_microns [$die xMax]]}]
  set bottom [expr {[dict get $band_bottom_of $row] + $band_bottom}]
  set top [expr {[dict get $band_bottom_of $row] + $band_top}]
  set engine_pins [concat eng${engine}_upd_valid eng${engine}_upd_ready [bus_bits $names eng${engine}_upd_data] \
    eng${engine}_vrd_valid [bus_bits $names eng${engine}_vrd_data]]
  set first_track [expr {int(ceil(($bottom - $m6_offset) / $m6_pitch)) + 1}]
  set last_track [expr {int(floor(($top - $m6_offset) / $m6_pitch)) - 1}]
  set step [expr {($last_track - $first_track) / ([llength $engine_pins] - 1)}]
  set track $first_track
  foreach pin $engine_pins {
    place_pin -pin_name $pin -layer M6 -location [list $x [expr {$m6_offset + $track * $m6_pitch}]] \
      -force_to_die_boundary
    incr track $step
  }
}

# NORTH PINS
# Clocks, resets, the ring and the test pins leave through the north strip.
set north_pins [lsearch -all -inline -not -glob $names "eng*"]
set_io_pin_constraint -pin_names $north_pins -region top:*
foreach bus {ring_in_data ring_out_data} {
  set_io_pin_constraint -pin_names [bus_bits $names $bus] -group -order
}
