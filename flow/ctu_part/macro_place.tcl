# SRAM COLUMNS
# From the spine (west) edge: the port band, the parked-store column with its
# pins toward the port band, then the way pairs W0/W1 and W2/W3. The ways of a
# pair face each other across a logic channel (W0 and W2 mirrored, pins east;
# W1 and W3 pins west), and neighbouring columns stand back to back.
set port_band 28.0

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# FIND THE MACROS
# Each memory wrapper (u_key_ram2, u_park_ram0, ...) holds one macro, found
# by its master and the wrapper's name anywhere in its path.
set macros [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fakeram_* [$master getName]]} {
    continue
  }
  if {![regexp {(?:^|[./])u_(key|state|bitmap|park)_ram([0-9]+)[./]} [$inst getName] -> kind index]} {
    utl::error FLW 910 "Macro [$inst getName] belongs to no memory wrapper"
  }
  dict lappend macros $kind,$index $inst
}
set expected {key 4 state 4 bitmap 4 park 2}
foreach {kind count} $expected {
  for {set index 0} {$index < $count} {incr index} {
    if {![dict exists $macros $kind,$index] || [llength [dict get $macros $kind,$index]] != 1} {
      utl::error FLW 911 "Expected one macro for u_${kind}_ram$index"
    }
  }
}
if {[dict size $macros] != 14} {
  utl::error FLW 912 "Expected 14 macros, found [dict size $macros] wrappers"
}

proc macro_of {macros kind index} {
  return [lindex [dict get $macros $kind,$index] 0]
}
proc width_of {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}
proc height_of {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

# Macro pins sit on the M4 track pitch (48 nm) from the macro's origin, so
# origins snap to it, rounding up or down.
proc on_m4_pitch {value {round round}} {
  set steps [tcl::mathfunc::$round [expr {round($value / 0.048 * 1e6) / 1e6}]]
  return [expr {$steps * 0.048}]
}

# COLUMN POSITIONS
# The columns fill the core from the port band to the east edge, and what is
# left over splits evenly into the two logic channels.
set column_width [width_of [macro_of $macros key 0]]
set channel [expr {($core_right - $core_left - $port_band - 5 * $column_width) / 2.0}]
set park_x [on_m4_pitch [expr {$core_left + $port_band}] ceil]
set way_x [list [on_m4_pitch [expr {$park_x + $column_width}] ceil]]
lappend way_x [on_m4_pitch [expr {[lindex $way_x 0] + $column_width + $channel}] ceil]
lappend way_x [on_m4_pitch [expr {[lindex $way_x 1] + $column_width}] ceil]
lappend way_x [on_m4_pitch [expr {$core_right - $column_width}] floor]
set way_orientation {MY R0 MY R0}
utl::info FLW 913 [format "Port band %.2f um, logic channels %.2f um" $port_band $channel]

# WAY COLUMNS
# Key, state and bitmap stacked without gaps, the column centred in height.
set way_height [expr {[height_of [macro_of $macros key 0]] + [height_of [macro_of $macros state 0]] \
  + [height_of [macro_of $macros bitmap 0]]}]
set way_bottom [on_m4_pitch [expr {$core_bottom + ($core_top - $core_bottom - $way_height) / 2.0}]]
for {set way 0} {$way < 4} {incr way} {
  set y $way_bottom
  foreach kind {key state bitmap} {
    set inst [macro_of $macros $kind $way]
    place_macro -macro_name [$inst getName] -location [list [lindex $way_x $way] $y] \
      -orientation [lindex $way_orientation $way] -exact
    set y [expr {$y + [height_of $inst]}]
  }
}

# PARKED STORE
set park_height [expr {[height_of [macro_of $macros park 0]] + [height_of [macro_of $macros park 1]]}]
set y [on_m4_pitch [expr {$core_bottom + ($core_top - $core_bottom - $park_height) / 2.0}]]
foreach index {0 1} {
  set inst [macro_of $macros park $index]
  place_macro -macro_name [$inst getName] -location [list $park_x $y] -orientation R0 -exact
  set y [expr {$y + [height_of $inst]}]
}

# CHECK
foreach inst [dict values $macros] {
  set box [$inst getBBox]
  $inst setPlacementStatus FIRM
  utl::info FLW 914 [format "%-45s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
