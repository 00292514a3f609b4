# ENGINE PORT BUFFERS
# An engine pin's wire crosses a partition on M6, where no cell can stand.
# Repair buffers on it were pushed into the channels by legalization and
# made detours of over 200 um, so each engine pin's buffer is moved to the
# spine's edge at the pin's height, and the wire from the pin to it is kept
# from repair. The 148 um of M6 need no buffer, but an output buffer needs
# the drive of a BUFx6f for them.
set block [ord::get_db_block]
set spine_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set spine_right [ord::dbu_to_microns [[$block getCoreArea] xMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ctu_part"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set spine_left [expr {max($spine_left, [ord::dbu_to_microns [$box xMax]])}]
  } else {
    set spine_right [expr {min($spine_right, [ord::dbu_to_microns [$box xMin]])}]
  }
}
# Clear of the rows' halo at the partitions' edges. The buffers stand in four
# columns 2 um apart, by pin, since in one column the vias of some 250 pins
# an engine crowded the spine's edge to 161% of its tracks at global route.
set margin 2.0
set column_pitch 2.0
set pin_index 0

set moved 0
foreach bterm [$block getBTerms] {
  if {![string match eng* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    utl::error FLW 960 "Engine pin [$bterm getName] has [llength $iterms] cell pins on its net, expected its buffer alone"
  }
  set buffer [[lindex $iterms 0] getInst]
  if {[$bterm getIoType] eq "OUTPUT"} {
    regexp {_ASAP7_75t_([A-Z]+)$} [[$buffer getMaster] getName] -> vt
    $buffer swapMaster [[ord::get_db] findMaster BUFx6f_ASAP7_75t_$vt]
  }
  set pin_box [$bterm getBBox]
  set y [ord::dbu_to_microns [$pin_box yMin]]
  if {[ord::dbu_to_microns [$pin_box xMin]] < $spine_left} {
    set x [expr {$spine_left + $margin + ($pin_index % 4) * $column_pitch}]
  } else {
    set x [expr {$spine_right - $margin - ($pin_index % 4) * $column_pitch - [ord::dbu_to_microns [[$buffer getMaster] getWidth]]}]
  }
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  $net setDoNotTouch 1
  incr moved
  incr pin_index
}
utl::info FLW 961 "Moved $moved engine port buffers to the spine's edges"

# BUFFERS FROM TIMING-DRIVEN PLACEMENT
# Timing-driven global placement buffered the nets between the port buffers
# and their registers while the port buffers still stood at the pins, over
# the partitions. Legalization then moved those buffers into the north strip
# and the channels, and one output path ran 250 um out of its way. They are
# removed here, so that repair buffers the nets again from the spine's edge.
proc is_plain_buffer {inst} {
  return [string match BUFx* [[$inst getMaster] getName]]
}
proc single_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return [expr {[llength $loads] == 1 && [llength [$net getBTerms]] == 0 ? [lindex $loads 0] : "NULL"}]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

set chain {}
foreach bterm [$block getBTerms] {
  if {![string match eng* [$bterm getName]]} {
    continue
  }
  set port_buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
  if {[$bterm getIoType] eq "OUTPUT"} {
    set net [[$port_buffer findITerm A] getNet]
    while {[set driver [net_driver $net]] ne "NULL" && [single_load $net] ne "NULL"
           && [is_plain_buffer [$driver getInst]]} {
      lappend chain [[$driver getInst] getName]
      set net [[[$driver getInst] findITerm A] getNet]
    }
  } else {
    set net [[$port_buffer findITerm Y] getNet]
    while {[set load [single_load $net]] ne "NULL" && [is_plain_buffer [$load getInst]]} {
      lappend chain [[$load getInst] getName]
      set net [[[$load getInst] findITerm Y] getNet]
    }
  }
}
if {[llength $chain] > 0} {
  set cells [get_cells $chain]
  if {[llength $cells] != [llength $chain]} {
    utl::error FLW 962 "Found [llength $cells] of [llength $chain] port-path buffers by name"
  }
  remove_buffers {*}$cells
}
utl::info FLW 963 "Removed [llength $chain] buffers between the engine port buffers and their logic"

