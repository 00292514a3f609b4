# SLEW ECO ON THE ROUTED DATABASE
# The last stage of the top. The ECO round leaves some long nets in the
# spine over the slew limit: one buffer drives a wire of 100 to 300 um that
# runs north to south to one to four loads, and the round's own reroutes in
# the crowded spine were taken back. This stage reads the ECO round's
# database with its extracted parasitics, finds each net with a pin over
# SLEW_ECO_TARGET at any corner, and cuts it with a chain of repeaters, one
# every SLEW_ECO_SEGMENT um along the line from its driver to its farthest
# load. A net too short to cut has its driver sized up instead. Only the new
# and resized cells move in legalization, and only the changed nets lose
# their wires and are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_1_fill.sdc

set ::clock_tree_built 1
foreach corner [sta::scenes] {
  read_spef -corner [$corner name] $::env(RESULTS_DIR)/6_final.spef
}
source $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set target $::env(SLEW_ECO_TARGET)
set segment $::env(SLEW_ECO_SEGMENT)
set repeater $::env(SLEW_ECO_BUFFER)
set out_dir $::env(SLEW_ECO_RESULTS_DIR)
file mkdir $out_dir
set block [ord::get_db_block]

# Pins over the target at any corner, read from the violator report.
proc slew_nets {target} {
  set_max_transition $target [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set nets {}
  set read 0
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+} $line -> pin slew]} {
      incr read
      set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
      if {![dict exists $nets $net] || [dict get $nets $net] < $slew} {
        dict set nets $net $slew
      }
    }
  }
  set violated [regexp -all {VIOLATED} $text]
  if {$violated != $read} {
    utl::error FLW 968 "Read $read of the $violated slew violations in the report"
  }
  return $nets
}

set nets [slew_nets $target]
set setup_before [worst_slack -max]
utl::info FLW 960 [format "Before the slew ECO: %d nets with a pin over %.0f ps, setup %.1f ps" \
  [dict size $nets] $target $setup_before]
if {[dict size $nets] == 0 && ![info exists ::env(PARTITION_CLOCKS)]} {
  utl::info FLW 961 "Nothing to repair, the database stands as it is"
  write_db $out_dir/6_1_fill.odb
  file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $out_dir/6_1_fill.sdc
  return
}

remove_fillers
global_route -start_incremental

# PARTITION CLOCK DELIVERY
# The trim on the extracted wires comes first, and the constraints are read
# again after it, since it times without derates.
set touched {}
set touched_nets {}
set movable {}
if {[info exists ::env(PARTITION_CLOCKS)]} {
  source [file join [file dirname [info script]] partition_clocks.tcl]
  lassign [deliver_partition_clocks 1] clock_cells clock_nets
  source [file join [file dirname [info script]] port_clocks.tcl]
  lassign [balance_port_registers core_clk $::env(PORT_CLOCK_LIMIT)] port_cells port_nets
  foreach name [concat $clock_cells $port_cells] {
    dict set movable $name 1
  }
  set touched [concat $clock_nets $port_nets]
  source $::env(LEVEL_SDC_FILE)
  set_propagated_clock [all_clocks]
}

proc center {pin} {
  set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]
}

# Next cell of the same function with at least twice the drive, by the
# strength in its name, that the flow may use.
proc larger_cell {master} {
  if {![regexp {^([A-Za-z0-9]+?)x([0-9p]+)f?(_ASAP7_75t_[A-Z]+)$} $master -> base drive suffix]} {
    return ""
  }
  set strength [string map {p .} $drive]
  set best ""
  set best_strength 1e9
  foreach cell [get_lib_cells */${base}x*${suffix}] {
    set name [get_name $cell]
    if {![regexp "^${base}x(\[0-9p\]+)f?${suffix}\$" $name -> other]} {
      continue
    }
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    set value [string map {p .} $other]
    if {!$barred && $value >= 2 * $strength && $value < $best_strength} {
      set best $name
      set best_strength $value
    }
  }
  return $best
}

set added 0
set resized 0
dict for {name slew} $nets {
  set net [get_nets $name]
  set driver ""
  set loads {}
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
    } else {
      lappend loads $pin
    }
  }
  if {$driver eq "" || [llength $loads] == 0} {
    utl::warn FLW 962 "Net $name has no cell driver or no cell load; left as it is"
    continue
  }
  lassign [center $driver] dx dy
  set far ""
  set far_distance -1
  foreach load $loads {
    lassign [center $load] lx ly
    set distance [expr {abs($lx - $dx) + abs($ly - $dy)}]
    if {$distance > $far_distance} {
      set far $load
      set far_distance $distance
    }
  }
  set count [expr {int(ceil($far_distance / $segment)) - 1}]
  if {$count < 1} {
    # A short net: the driver is too weak for its load.
    set inst [get_cells -of_objects $driver]
    set master [get_name [get_lib_cells -of_objects $inst]]
    set bigger [larger_cell $master]
    if {$bigger eq ""} {
      # A hold delay cell has no larger size, so a repeater beside it takes
      # the wire and the loads.
      set buffer [insert_buffer -buffer_cell $repeater -load_pins $loads \
        -location [list $dx $dy] -buffer_name slew_eco -net_name slew_eco_net]
      dict set movable [[sta::sta_to_db_inst $buffer] getName] 1
      lappend touched $name [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]]
      incr added
      utl::info FLW 963 [format "%s: %.0f ps, %.0f um; driver %s has no larger cell, one repeater beside it" \
        $name $slew $far_distance $master]
      continue
    }
    replace_cell $inst [lindex [get_lib_cells */$bigger] 0]
    dict set movable [[sta::sta_to_db_inst $inst] getName] 1
    foreach pin [get_pins -of_objects $inst] {
      set other [get_nets -quiet -of_objects $pin]
      if {$other ne ""} {
        lappend touched [get_full_name $other]
      }
    }
    incr resized
    utl::info FLW 964 [format "%s: %.0f ps, %.0f um; %s sized from %s to %s" $name $slew $far_distance \
      [get_full_name $inst] $master $bigger]
    continue
  }
  # Loads by where they fall along the line from the driver to the far load.
  lassign [center $far] fx fy
  set length2 [expr {($fx - $dx) ** 2 + ($fy - $dy) ** 2}]
  set groups [dict create]
  foreach load $loads {
    lassign [center $load] lx ly
    set t [expr {(($lx - $dx) * ($fx - $dx) + ($ly - $dy) * ($fy - $dy)) / $length2}]
    set group [expr {min($count, max(0, int(floor($t * ($count + 1)))))}]
    dict lappend groups $group $load
  }
  # The repeater nearest the far end goes in first; each earlier one drives
  # its own loads and the next repeater's input.
  set next ""
  for {set index $count} {$index >= 1} {incr index -1} {
    set pins [expr {[dict exists $groups $index] ? [dict get $groups $index] : {}}]
    if {$next ne ""} {
      lappend pins $next
    }
    if {[llength $pins] == 0} {
      continue
    }
    set x [expr {$dx + ($fx - $dx) * $index / ($count + 1.0)}]
    set y [expr {$dy + ($fy - $dy) * $index / ($count + 1.0)}]
    set buffer [insert_buffer -buffer_cell $repeater -load_pins $pins \
      -location [list $x $y] -buffer_name slew_eco -net_name slew_eco_net]
    dict set movable [[sta::sta_to_db_inst $buffer] getName] 1
    set next [get_pins [get_full_name $buffer]/A]
    lappend touched [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]]
    incr added
  }
  lappend touched $name
  utl::info FLW 965 [format "%s: %.0f ps, %.0f um to the far load; %d repeater(s)" $name $slew $far_distance $count]
}
utl::info FLW 966 "The slew ECO added $added repeaters and sized $resized drivers on [llength [lsort -unique $touched]] nets"

# HOLD
# The trim moves the ring trees by some 27 ps, and a repeater beside a hold
# delay cell speeds its path up, so hold is repaired after both. At the ECO
# round's 20 ps this repair changed 19,500 cells and cost 10 ps of setup; at
# 10 ps it padded one engine input 6 ps past its setup; 5 ps met both.
# Cells that it adds or resizes move in legalization, and their nets are
# routed again.
if {[info exists ::env(PARTITION_CLOCKS)]} {
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  repair_timing -hold -hold_margin $::env(SLEW_ECO_HOLD_MARGIN) -skip_cell_moves -skip_placing_again
  set repaired 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      continue
    }
    dict set movable $name 1
    incr repaired
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend touched_nets $net
      }
    }
  }
  utl::info FLW 969 "Hold repair after the trim and the slew repairs added or resized $repaired cells"
}

# LEGALIZATION
# Cells that were placed before stay where they are.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"
      && ![dict exists $movable [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING OF THE CHANGED NETS
foreach name [lsort -unique $touched] {
  if {[llength [get_nets -quiet $name]] == 0} {
    continue
  }
  set wire [[sta::sta_to_db_net [get_nets $name]] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
foreach net [lsort -unique $touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/slew_eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/slew_eco_route_drc.rpt -droute_end_iter 64 -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
drt::check_drc -output_file $::env(REPORTS_DIR)/slew_eco_route_drc.rpt

# CHECK ON NEW PARASITICS
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out_dir/slew_eco.spef
foreach corner [sta::scenes] {
  read_spef -corner [$corner name] $out_dir/slew_eco.spef
}
set left [slew_nets $target]
utl::info FLW 967 [format "After the slew ECO: %d nets with a pin over %.0f ps, setup %.1f ps, hold %.1f ps" \
  [dict size $left] $target [worst_slack -max] [worst_slack -min]]

# The constraints pass on as the ECO round wrote them; the target above is
# this stage's own and does not go with them.
write_db $out_dir/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $out_dir/6_1_fill.sdc
