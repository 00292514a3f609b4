# PARTITION PINS
# Every pin is on the spine (west) edge, in three groups that follow the
# top's spine: the update port in the lower third, where the top's arbiter
# stands; the verdict port, the credits and the ring in the upper third; the
# clocks, resets, strap and test pins in the reserved band between them. Each
# group keeps its buses together and in order.
lassign $::env(RESERVED_M6_BAND) band_bottom band_top
set height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMax]]

set names {}
foreach port [get_ports *] {
  lappend names [get_full_name $port]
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

set_io_pin_constraint -pin_names $update -region [format "left:0-%.3f" $band_bottom]
set_io_pin_constraint -pin_names $update -group -order
set_io_pin_constraint -pin_names $verdict -region [format "left:%.3f-%.3f" $band_top $height]
set_io_pin_constraint -pin_names $verdict -group -order
set_io_pin_constraint -pin_names $other -region [format "left:%.3f-%.3f" $band_bottom $band_top]
