# GLOBAL ROUTING CAPACITY
# West of the channel between W0 and W1 stands a wall of macros that only M6
# crosses, and only outside the reserved band. The first global route found
# 1641 nets across that wall against 1605 tracks at the platform's 25%
# reserve, and the channel overflowed on M3 and M5 at the band's lower edge,
# where nets from the band turn to reach M6. With 15% reserved on M3 to M5
# the channel still overflowed by at most 3 tracks on 20 to 21 at a gcell
# edge. The wires over the macros and in the channel's middle reach no pins,
# so M3 to M6 keep 5% and M2, the pin layer, keeps the platform's 25%.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-M6 0.05
set_routing_layers -clock M4-M6
set_routing_layers -signal M2-M6

# BAND EDGES IN THE FIRST CHANNEL
# The nets that cross the wall of way columns on M6 turn down into the
# channel between W0 and W1 right at the band's lower edge, and the router
# left 32 M6 shorts in the 5 um below it. Fewer M6 tracks there spread the
# turns over the channel's height.
set ways {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {u_key_ram([01])[./]} [$inst getName] -> way] && [[$inst getMaster] isBlock]} {
    dict set ways $way [$inst getBBox]
  }
}
lassign $::env(RESERVED_M6_BAND) band_bottom band_top
set channel_left [ord::dbu_to_microns [[dict get $ways 0] xMax]]
set channel_right [ord::dbu_to_microns [[dict get $ways 1] xMin]]
foreach {y0 y1} [list [expr {$band_bottom - 12.0}] $band_bottom $band_top [expr {$band_top + 12.0}]] {
  set_global_routing_region_adjustment [list $channel_left $y0 $channel_right $y1] -layer M6 -adjustment 0.35
}
