# FLOW GATE
# Holds a level's last routed database to what CI demands: every macro legal,
# every supply pin on a supply net, every signal net routed, no router DRC
# marker, no negative slack, no unconstrained endpoint and no constraint that
# matches nothing. An item that signoff/pending lists is printed and passes.
# A missing input fails, as does any item that the list does not name.
set level $::env(GATE_LEVEL)
set failures 0
set listed 0

proc fail {message} {
  puts "GATE-ERROR $message"
  exit 1
}

proc need {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  return $path
}

# PENDING LIST
# Keys are NAME:CHECK or NAME:CHECK:ITEM, with * allowed in NAME and ITEM.
set pending {}
set stream [open [need $::env(GATE_PENDING)]]
foreach line [split [read $stream] "\n"] {
  set key [lindex [regexp -inline {^\S+} [string trim $line]] 0]
  if {$key eq "" || [string index $key 0] eq "#"} {
    continue
  }
  lappend pending $key
}
close $stream

proc is_listed {check item} {
  foreach key $::pending {
    set parts [split $key :]
    if {[llength $parts] < 2 || ![string match [lindex $parts 0] $::level] || [lindex $parts 1] ne $check} {
      continue
    }
    if {[llength $parts] == 2 || [string match [join [lrange $parts 2 end] :] $item]} {
      return 1
    }
  }
  return 0
}

proc item {check name figure} {
  set key $::level:$check:$name
  if {[is_listed $check $name]} {
    puts [format "%-8s %-50s %s" listed $key $figure]
    incr ::listed
  } else {
    puts [format "%-8s %-50s %s" FAIL $key $figure]
    incr ::failures
  }
}

# DATABASE
read_lef [need $::env(GATE_TECH_LEF)]
foreach lef $::env(GATE_LEFS) {
  read_lef [need $lef]
}
read_db [need $::env(GATE_DB)]
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]

# MACROS
# Inside the die, on the manufacturing grid, fixed, and clear of each other.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    item macros outside/$name "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  lassign [$inst getLocation] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    item macros grid/$name "$x $y"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    item macros unfixed/$name [$inst getPlacementStatus]
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
        [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      item macros overlap/[[lindex $macros $i] getName] [[lindex $macros $j] getName]
    }
  }
}
puts "macros: [llength $macros] checked"

# SUPPLIES
# Every supply pin of every instance is on a supply net, and every supply net
# leaves the level by a pin.
set open_supplies 0
set example ""
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      incr open_supplies
      set example [$inst getName]/[[$pin getMTerm] getName]
    }
  }
}
if {$open_supplies} {
  item grid unconnected "$open_supplies pins, such as $example"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && ![llength [$net getBTerms]]} {
    item grid pins/[$net getName] "no block pin"
  }
}

# ROUTING
# A signal net with two or more pins needs wires; the router's report lists
# its DRC markers by rule and layer.
set unrouted 0
set example ""
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    set example [$net getName]
  }
}
if {$unrouted} {
  item routing opens "$unrouted unrouted nets, such as $example"
}

set markers {}
set stream [open [need $::env(GATE_DRC)]]
set rule ""
foreach line [split [read $stream] "\n"] {
  if {[regexp {violation type:\s*(.+)$} $line -> rule]} {
    set rule [string map {" " _} [string trim $rule]]
  } elseif {$rule ne "" && [regexp {on Layer\s+(\S+)} $line -> layer]} {
    dict incr markers rules/$rule/$layer
    set rule ""
  }
}
close $stream
dict for {name count} $markers {
  item routing $name "$count markers"
}
puts "router markers: [tcl::mathop::+ 0 {*}[dict values $markers]]"

# TIMING
# One summary, endpoint check and log for each mode, timed on the extracted
# parasitics at both corners.
set corner_names {slow SS fast FF typical TT}
foreach mode $::env(GATE_MODES) {
  set stream [open [need $::env(GATE_TIMING_DIR)/summary_$mode.txt]]
  set lines [split [string trim [read $stream]] "\n"]
  close $stream
  if {![llength $lines]} {
    fail "empty timing summary for $mode"
  }
  foreach line $lines {
    if {![regexp {^(\S+)\s+(\S+)\s+setup WNS\s+(\S+) ps\s+TNS\s+(\S+) ps\s+hold WNS\s+(\S+) ps$} $line -> \
          - corner setup tns hold]} {
      fail "unparsed timing line: $line"
    }
    set corner [dict get $corner_names $corner]
    if {![string is double -strict $setup] || ![string is double -strict $hold]} {
      fail "no slack in: $line"
    }
    if {$setup < 0} {
      item slack setup/$mode/$corner "WNS $setup ps, TNS $tns ps"
    }
    if {$hold < 0} {
      item slack hold/$mode/$corner "WNS $hold ps"
    }
  }

  set stream [open [need $::env(GATE_TIMING_DIR)/${mode}_unconstrained.txt]]
  set text [read $stream]
  close $stream
  if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $text -> count] && $count > 0} {
    item constrained unconstrained/$mode "$count endpoints"
  }

  set stream [open [need $::env(GATE_LOG_DIR)/$::env(GATE_LOG_STEM)_$mode.log]]
  set unmatched 0
  set example ""
  foreach line [split [read $stream] "\n"] {
    if {[regexp {\[WARNING STA-\d+\] .*(not found\.|does nothing)} $line]} {
      incr unmatched
      set example [string trim $line]
    }
  }
  close $stream
  if {$unmatched} {
    item sdc unmatched/$mode "$unmatched warnings, such as: $example"
  }
}

puts "GATE $level: $failures failing, $listed listed in the pending list"
exit [expr {$failures > 0}]
