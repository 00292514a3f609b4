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
# Columns that stand back to back keep a gap: snapped to the pitch, they
# stood 16 to 32 nm apart, and the router reported their M4 obstructions as
# spacing violations.
set macro_gap 0.48
set column_width [width_of [macro_of $macros key 0]]
set channel [expr {($core_right - $core_left - $port_band - 5 * $column_width - 2 * $macro_gap) / 2.0}]
set park_x [on_m4_pitch [expr {$core_left + $port_band}] ceil]
set way_x [list [on_m4_pitch [expr {$park_x + $column_width + $macro_gap}] ceil]]
lappend way_x [on_m4_pitch [expr {[lindex $way_x 0] + $column_width + $channel}] ceil]
lappend way_x [on_m4_pitch [expr {[lindex $way_x 1] + $column_width + $macro_gap}] ceil]
lappend way_x [on_m4_pitch [expr {$core_right - $column_width}] floor]
set way_orientation {MY R0 MY R0}
utl::info FLW 913 [format "Port band %.2f um, logic channels %.2f um" $port_band $channel]

# WAY COLUMNS
# Key, state and bitmap stacked, the column centred in height.
# The key macros stand upside down, so that their address, control and
# write-data pins lie below the reserved band and only their read data is
# inside it. Upright, the band began among the write data and address pins
# that all four ways share, and those nets could leave the band only through
# the logic channel: the router left 1,100 violations there.
set key_orientation {R180 MX R180 MX}

# Upright, the pins land on the M4 tracks. Turned over, a pin at height y of
# a macro of height h moves by h - 2y, so the key macros drop by that much
# modulo the pitch to put their pins back on the tracks. Stacked macros keep
# the columns' gap too: the pins at the top edge of a state or parked-store
# macro had no room for their vias against the obstruction of the macro
# abutting above.
proc flip_offset {inst} {
  set master [$inst getMaster]
  set box [lindex [[lindex [[$master findMTerm clk] getMPins] 0] getGeometry] 0]
  set pin_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set shift [expr {fmod([height_of $inst] - 2 * $pin_y, 0.048)}]
  if {$shift < 0} {
    set shift [expr {$shift + 0.048}]
  }
  return [expr {round($shift * 1000) / 1000.0}]
}
# CORRIDOR
# Only M6 crosses a macro column, and the reserved band keeps M6 for the top,
# so logic at band height in the port band and the first channel was joined
# over M6 just outside the band. The router left some 60 shorts where those
# wires turned down into the channel beside W0. A gap between the key and
# state macros of every column, and between the two parked-store macros at
# the same height, opens a corridor on M2 and M4 across the partition inside
# the band. The rows' halo keeps cells out of it. At 4.32 um the corridor
# routed clean, but the state select still crossed the wall round the band
# and missed by 73 ps; at 8.64 um, nearly all the height that the columns
# leave, it met with 15 ps to spare.
set corridor 8.64
set way_height [expr {[height_of [macro_of $macros key 0]] + [height_of [macro_of $macros state 0]] \
  + [height_of [macro_of $macros bitmap 0]] + $corridor + $macro_gap}]
set way_bottom [on_m4_pitch [expr {$core_bottom + ($core_top - $core_bottom - $way_height) / 2.0}]]
set corridor_bottom [expr {$way_bottom + [height_of [macro_of $macros key 0]]}]
set corridor_top [expr {$corridor_bottom + $corridor}]
for {set way 0} {$way < 4} {incr way} {
  set y $way_bottom
  foreach kind {key state bitmap} {
    set inst [macro_of $macros $kind $way]
    set orientation [lindex $way_orientation $way]
    set drop 0
    if {$kind eq "key"} {
      set orientation [lindex $key_orientation $way]
      set drop [flip_offset $inst]
    }
    place_macro -macro_name [$inst getName] -location [list [lindex $way_x $way] [expr {$y - $drop}]] \
      -orientation $orientation -exact
    set y [expr {$y + [height_of $inst] + ($kind eq "key" ? $corridor : $macro_gap)}]
  }
}

# PARKED STORE
# The lower macro ends where the key macros do.
set y [expr {$corridor_bottom - [height_of [macro_of $macros park 0]]}]
foreach index {0 1} {
  set inst [macro_of $macros park $index]
  place_macro -macro_name [$inst getName] -location [list $park_x $y] -orientation R0 -exact
  set y [expr {$y + [height_of $inst] + $corridor}]
}

utl::info FLW 915 [format "Corridor %.3f to %.3f um" $corridor_bottom $corridor_top]

# CHECK
foreach inst [dict values $macros] {
  set box [$inst getBBox]
  $inst setPlacementStatus FIRM
  utl::info FLW 914 [format "%-45s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
