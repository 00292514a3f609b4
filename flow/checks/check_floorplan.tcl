# Run as: openroad -no_init -no_splash -exit flow/checks/check_floorplan.tcl
# with CHECK_LEVEL (ctu_part or ctu_top), CHECK_DEF, CHECK_LEFS (technology
# LEF first) and CHECK_CONFIG (the level's flow config.mk) in the environment.

foreach name {CHECK_LEVEL CHECK_DEF CHECK_LEFS CHECK_CONFIG} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL setup: $name is not set"
    exit 2
  }
}
set level $::env(CHECK_LEVEL)
if {$level ni {ctu_part ctu_top}} {
  puts "FAIL setup: unknown level $level"
  exit 2
}

# TARGETS
set start_utilization_pct 62.0
set placed_utilization_max_pct 80.0
set aspect 1.5
set aspect_tolerance 0.02
set column_end_um 6.0
set pin_room_um 10.0
set band_fraction [expr {1.0 / 3.0}]
set partition_channel_um 10.0
set chains_per_partition 8
set chain_flops 1000
set top_layer(ctu_part) M6
set top_layer(ctu_top) M7
set supply_layers(ctu_part) {M6}
set supply_layers(ctu_top) {M8 M9}
# Macro columns from the spine edge east, in the partition's R0 frame. The
# key macro at the foot of each way column stands upside down (R180 in an MY
# column, MX in an R0 one). A corridor of 8.64 um parts the lowest macro of
# each column from the one above, and the state and bitmap macros keep
# 0.48 um apart.
set column_orient {R0 MY R0 MY R0}
set column_gaps {
  {8.64}
  {8.64 0.48}
  {8.64 0.48}
  {8.64 0.48}
  {8.64 0.48}
}
set gap_tolerance_um 0.05
set column_rams {
  {fakeram_256x128 fakeram_256x128}
  {fakeram_256x128 fakeram_256x128 fakeram_256x64}
  {fakeram_256x128 fakeram_256x128 fakeram_256x64}
  {fakeram_256x128 fakeram_256x128 fakeram_256x64}
  {fakeram_256x128 fakeram_256x128 fakeram_256x64}
}

# RESULTS
set passed 0
set failed 0

proc pass {item text} {
  incr ::passed
  puts "PASS $item: $text"
}

proc fail {item text} {
  incr ::failed
  puts "FAIL $item: $text"
}

proc judge {ok item text} {
  if {$ok} { pass $item $text } else { fail $item $text }
}

proc listed {items {count 10}} {
  if {![llength $items]} { return none }
  join [lrange $items 0 [expr {$count - 1}]] {, }
}

# SETTINGS
# Plain assignments of the flow's config.mk; later ones win, as in make.
proc read_settings {path} {
  set settings [dict create]
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    regsub {#.*$} $line {} line
    if {[regexp {^\s*(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(\?=|:=|\+=|=)\s*(.*?)\s*$} $line -> name op value]} {
      if {$op eq "?=" && [dict exists $settings $name]} continue
      if {$op eq "+=" && [dict exists $settings $name]} {
        set value "[dict get $settings $name] $value"
      }
      dict set settings $name $value
    }
  }
  close $file
  return $settings
}

set settings [read_settings $::env(CHECK_CONFIG)]

proc setting {name} {
  if {[dict exists $::settings $name]} { return [dict get $::settings $name] }
  return ""
}

# DESIGN
set lefs [split [string trim $::env(CHECK_LEFS)]]
foreach lef $lefs {
  if {$lef ne ""} { read_lef $lef }
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
# A DEF carries no core area, and the rows that stand for it end short of
# macros at the edge, so the configuration's core is taken where it is given.
set config_text [read [open $::env(CHECK_CONFIG)]]
if {[regexp -line {^export CORE_AREA\s*=\s*([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $config_text -> x0 y0 x1 y1]} {
  set core [odb::Rect]
  $core init [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

proc um {value} { format %.2f [expr {$value / $::dbu}] }

proc overlap {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc box {object} {
  list [$object xMin] [$object yMin] [$object xMax] [$object yMax]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# PLACEMENT
set unplaced 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} { incr unplaced }
}
judge [expr {$unplaced == 0}] placement "$unplaced instances unplaced"

# UTILIZATION AND ASPECT
set core_area [expr {double([$core dx]) * [$core dy]}]
if {$level eq "ctu_part"} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set utilization [expr {100.0 * $used / $core_area}]
  set configured [setting CORE_UTILIZATION]
  if {$configured ne ""} {
    judge [expr {abs($configured - $start_utilization_pct) < 0.5}] utilization_setting \
      "CORE_UTILIZATION $configured, target $start_utilization_pct"
  }
  judge [expr {$utilization >= $start_utilization_pct - 0.5 && $utilization <= $placed_utilization_max_pct}] utilization \
    "[format %.1f $utilization]% of the core placed, from a start of $start_utilization_pct% and at most $placed_utilization_max_pct%"
  set ratio [expr {double([$core dy]) / [$core dx]}]
  judge [expr {abs($ratio - $aspect) <= $aspect_tolerance * $aspect}] aspect \
    "core [um [$core dx]] x [um [$core dy]] um, height over width [format %.3f $ratio], target $aspect"
}

# PARTITION MACROS
proc pin_side {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
    set pin [$iterm getBBox]
    lappend xs [expr {([$pin xMin] + [$pin xMax]) / 2}]
    lappend ys [expr {([$pin yMin] + [$pin yMax]) / 2}]
  }
  if {![llength $xs]} { return "" }
  set bbox [$inst getBBox]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
  set gaps [list \
    W [expr {$x - [$bbox xMin]}] E [expr {[$bbox xMax] - $x}] \
    S [expr {$y - [$bbox yMin]}] N [expr {[$bbox yMax] - $y}]]
  return [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
}

# The strip of the given depth in front of one side of a box.
proc front {bbox side depth} {
  lassign $bbox x0 y0 x1 y1
  switch $side {
    W { list [expr {$x0 - $depth}] $y0 $x0 $y1 }
    E { list $x1 $y0 [expr {$x1 + $depth}] $y1 }
    S { list $x0 [expr {$y0 - $depth}] $x1 $y0 }
    N { list $x0 $y1 $x1 [expr {$y1 + $depth}] }
  }
}

if {$level eq "ctu_part"} {
  set columns [dict create]
  foreach inst $macros {
    dict lappend columns [[$inst getBBox] xMin] $inst
  }
  set xs [lsort -integer [dict keys $columns]]
  judge [expr {[llength $xs] == [llength $column_orient]}] macro_columns \
    "[llength $macros] macros in [llength $xs] columns, planned [llength $column_orient]"

  set index 0
  foreach x $xs {
    set column [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [dict get $columns $x]]
    set masters [lsort [lmap inst $column {[$inst getMaster] getName}]]
    set planned [lsort [lindex $column_rams $index]]
    judge [expr {$masters eq $planned}] macro_column_$index "[join $masters {, }] at x [um $x] um"

    set orient [lindex $column_orient $index]
    set wrong {}
    foreach inst $column {
      set planned $orient
      if {$inst eq [lindex $column 0] && [llength $column] == 3} {
        set planned [expr {$orient eq "MY" ? "R180" : "MX"}]
      }
      if {[$inst getOrient] ne $planned} { lappend wrong "[$inst getName] [$inst getOrient]" }
    }
    judge [expr {![llength $wrong]}] macro_orient_$index \
      "planned $orient, others: [listed $wrong]"

    # Stacked macros keep the planned gaps; the way columns end within a few
    # um of the core
    set gaps {}
    set off 0
    foreach lower [lrange $column 0 end-1] upper [lrange $column 1 end] planned [lindex $column_gaps $index] {
      set gap [expr {([[$upper getBBox] yMin] - [[$lower getBBox] yMax]) / $dbu}]
      lappend gaps [format %.2f $gap]
      if {$planned eq "" || abs($gap - $planned) > $gap_tolerance_um} { incr off }
    }
    judge [expr {$off == 0}] macro_stack_$index \
      "gaps between stacked macros [listed $gaps] um, planned [listed [lindex $column_gaps $index]]"
    if {[llength [lindex $column_rams $index]] == 3} {
      set bottom [expr {[[[lindex $column 0] getBBox] yMin] - [$core yMin]}]
      set top [expr {[$core yMax] - [[[lindex $column end] getBBox] yMax]}]
      judge [expr {$bottom >= 0 && $top >= 0 && $bottom <= $column_end_um * $dbu && $top <= $column_end_um * $dbu}] \
        macro_column_ends_$index "[um $bottom] um below, [um $top] um above, at most $column_end_um"
    }
    incr index
  }
}

# Every pin edge faces a channel of logic inside the core, with no macro
# in front of it.
set blocked {}
foreach inst $macros {
  set side [pin_side $inst]
  if {$side eq ""} {
    fail macro_pins "[$inst getName] has no signal pins"
    continue
  }
  set strip [front [box [$inst getBBox]] $side [expr {$pin_room_um * $dbu}]]
  set inside [expr {[lindex $strip 0] >= [$core xMin] && [lindex $strip 1] >= [$core yMin] &&
                    [lindex $strip 2] <= [$core xMax] && [lindex $strip 3] <= [$core yMax]}]
  set facing {}
  foreach other $macros {
    if {$other ne $inst && [overlap $strip [box [$other getBBox]]]} { lappend facing [$other getName] }
  }
  if {!$inside} { lappend facing "core edge" }
  if {[llength $facing]} { lappend blocked "[$inst getName] $side to [join $facing { and }]" }
}
if {[llength $macros]} {
  judge [expr {![llength $blocked]}] macro_pin_edges \
    "[llength $macros] macros, pin edges with under $pin_room_um um of logic in front: [listed $blocked]"
}

# KEEP-OUTS
# A halo in the DEF wins over the flow's row cut around macros
# (MACRO_ROWS_HALO_X and _Y), which wins over MACRO_PLACE_HALO.
if {$level eq "ctu_part"} {
  set default_halo [setting MACRO_PLACE_HALO]
  if {[setting MACRO_ROWS_HALO_X] ne "" && [setting MACRO_ROWS_HALO_Y] ne ""} {
    set default_halo [list [setting MACRO_ROWS_HALO_X] [setting MACRO_ROWS_HALO_Y]]
  }
  set intruders 0
  set without {}
  set keepouts {}
  foreach inst $macros {
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      set margins [box $halo]
    } elseif {[llength $default_halo] == 2} {
      lassign $default_halo hx hy
      set margins [lmap value [list $hx $hy $hx $hy] {expr {round($value * $dbu)}}]
    } else {
      lappend without [$inst getName]
      continue
    }
    lassign [box [$inst getBBox]] x0 y0 x1 y1
    lassign $margins left bottom right top
    lappend keepouts [list [expr {$x0 - $left}] [expr {$y0 - $bottom}] [expr {$x1 + $right}] [expr {$y1 + $top}]]
  }
  foreach inst $cells {
    set cell [box [$inst getBBox]]
    foreach keepout $keepouts {
      if {[overlap $cell $keepout]} {
        incr intruders
        break
      }
    }
  }
  judge [expr {![llength $without] && [llength $keepouts]}] macro_halos \
    "[llength $keepouts] macros with a keep-out, without: [listed $without]"
  judge [expr {$intruders == 0}] macro_keepouts "$intruders cells inside macro keep-outs"
}

# PARTITIONS AT THE TOP
if {$level eq "ctu_top"} {
  set parts [lmap inst $macros {expr {[[$inst getMaster] getName] eq "ctu_part" ? $inst : [continue]}}]
  judge [expr {[llength $parts] > 0}] partitions "[llength $parts] partitions placed"
  set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
  set wrong {}
  set west {}
  set east {}
  foreach inst $parts {
    set bbox [$inst getBBox]
    if {([$bbox xMin] + [$bbox xMax]) / 2.0 < $middle} {
      set planned MY
      lappend west $inst
    } else {
      set planned R0
      lappend east $inst
    }
    if {[$inst getOrient] ne $planned} { lappend wrong "[$inst getName] [$inst getOrient]" }
  }
  judge [expr {![llength $wrong]}] partition_orient \
    "west column MY, east column R0, others: [listed $wrong]"
  set wide {}
  foreach column [list $west $east] {
    set column [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $column]
    foreach lower [lrange $column 0 end-1] upper [lrange $column 1 end] {
      set gap [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]
      if {$gap < 0 || $gap > $partition_channel_um * $dbu} {
        lappend wide "[$lower getName]/[$upper getName] [um $gap]"
      }
    }
  }
  judge [expr {![llength $wide]}] partition_channels \
    "channels over $partition_channel_um um: [listed $wide]"
}

# PINS
proc pin_edge {bterm} {
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lassign [box $shape] x0 y0 x1 y1
      if {$x0 <= [$::die xMin]} { lappend edges W }
      if {$x1 >= [$::die xMax]} { lappend edges E }
      if {$y0 <= [$::die yMin]} { lappend edges S }
      if {$y1 >= [$::die yMax]} { lappend edges N }
    }
  }
  return [lsort -unique $edges]
}

proc planned_edge {name} {
  if {$::level eq "ctu_part"} { return W }
  if {[regexp {^eng([0-7])_} $name -> engine]} { return [expr {$engine < 4 ? "W" : "E"}] }
  return N
}

set misplaced {}
set signal_pins 0
set pin_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set name [$bterm getName]
  set edges [pin_edge $bterm]
  if {$edges ne [planned_edge $name]} { lappend misplaced "$name [expr {[llength $edges] ? $edges : {inside}}]" }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] { lappend pin_layers [[$shape getTechLayer] getName] }
  }
}
judge [expr {$signal_pins > 0 && ![llength $misplaced]}] pin_edges \
  "$signal_pins signal pins, [llength $misplaced] off their edge: [listed $misplaced]"

# ROUTING LAYERS
set tech [ord::get_db_tech]
proc layer_number {name} { [$::tech findLayer $name] getRoutingLevel }

set limit $top_layer($level)
set configured [setting MAX_ROUTING_LAYER]
judge [expr {$configured eq $limit}] routing_setting "MAX_ROUTING_LAYER [expr {$configured eq "" ? "unset" : $configured}], target $limit"

set high_pins [lsort -unique [lmap layer $pin_layers {expr {[layer_number $layer] > [layer_number $limit] ? $layer : [continue]}}]]
judge [expr {[llength $pin_layers] && ![llength $high_pins]}] pin_layers \
  "signal pins on [listed [lsort -unique $pin_layers]], top $limit"

# Signal wire shapes as {layer x0 y0 x1 y1}, from routed nets
proc signal_shapes {} {
  set shapes {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set layer [$shape cget -layer]
        set rect [$shape cget -shape]
        if {[$rect isVia]} continue
        lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  return $shapes
}

set wires [signal_shapes]
set routed [expr {[llength $wires] > 0}]
if {$routed} {
  set high_wires [lsort -unique [lmap shape $wires {
    set layer [lindex $shape 0]
    expr {[layer_number $layer] > [layer_number $limit] ? $layer : [continue]}
  }]]
  judge [expr {![llength $high_wires]}] wire_layers "signal wires above $limit: [listed $high_wires]"
}

set supply {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} { lappend supply [[$sbox getTechLayer] getName] }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] { lappend supply [[$shape getTechLayer] getName] }
    }
  }
}
set supply [lsort -unique $supply]
set missing [lmap layer $supply_layers($level) {expr {$layer in $supply ? [continue] : $layer}}]
set above [lmap layer $supply {expr {[layer_number $layer] > [layer_number [lindex $supply_layers($level) end]] ? $layer : [continue]}}]
judge [expr {[llength $supply] && ![llength $missing] && ![llength $above]}] supply_layers \
  "supply on [listed $supply], needs $supply_layers($level) at the top"

# M6 BAND
# One contiguous band of a third of the partition's height carries no
# partition signal on M6. Before routing, an M6 routing blockage across the
# whole width must hold it.
if {$level eq "ctu_part"} {
  set taken {}
  foreach shape $wires {
    if {[lindex $shape 0] eq "M6"} { lappend taken [list [lindex $shape 2] [lindex $shape 4]] }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        if {[[$shape getTechLayer] getName] eq "M6"} { lappend taken [list [$shape yMin] [$shape yMax]] }
      }
    }
  }
  if {!$routed} {
    # Only rows of the die held by a full-width M6 blockage count
    set held {}
    foreach obstruction [$block getObstructions] {
      set shape [$obstruction getBBox]
      if {[[$shape getTechLayer] getName] ne "M6"} continue
      if {[$shape xMin] <= [$die xMin] && [$shape xMax] >= [$die xMax]} {
        lappend held [list [$shape yMin] [$shape yMax]]
      }
    }
    set free {}
    set cursor [$die yMin]
    foreach span [lsort -integer -index 0 $held] {
      lassign $span low high
      if {$low > $cursor} { lappend taken [list $cursor $low] }
      set cursor [expr {max($cursor, $high)}]
    }
    if {$cursor < [$die yMax]} { lappend taken [list $cursor [$die yMax]] }
  }
  set best 0
  set cursor [$die yMin]
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span low high
    set best [expr {max($best, $low - $cursor)}]
    set cursor [expr {max($cursor, $high)}]
  }
  set best [expr {max($best, [$die yMax] - $cursor)}]
  set needed [expr {$band_fraction * [$die dy]}]
  judge [expr {$best >= $needed - 1}] m6_band \
    "largest M6 band free of partition signals [um $best] um[expr {$routed ? "" : " (held by blockages)"}], needs [um $needed] um"
}

# SCAN CHAINS
# Follow each chain from its scan_in pin through buffers, inverters and
# lockup latches to the next scan input (SI) or a scan_out pin.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getSigType] eq "SIGNAL"} { return [$iterm getNet] }
  }
  return NULL
}

proc pass_through {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match DLL* $name] || [string match DHL* $name]} { return 1 }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm getIoType] eq "INPUT"} { incr inputs }
    if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
  }
  expr {$inputs == 1 && $outputs == 1 && ![$master isBlock]}
}

# The scan inputs and scan_out pins that a net reaches through buffers.
proc scan_sinks {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} { lappend found $bterm }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" || ([[$inst getMaster] isBlock] && [string match scan_in* $pin])} {
        lappend found $iterm
      } elseif {[pass_through $inst] && $pin ni {CLK}} {
        lappend nets [output_net $inst]
      }
    }
  }
  return $found
}

proc trace_chain {bterm} {
  set flops 0
  set blocks {}
  set net [$bterm getNet]
  set visited {}
  while 1 {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} { return [list error "[llength $sinks] scan loads after $flops flops"] }
    set sink [lindex $sinks 0]
    if {[string match *dbBTerm* $sink]} { return [list end [$sink getName] $flops $blocks] }
    set inst [$sink getInst]
    if {[dict exists $visited $inst]} { return [list error "loop at [$inst getName]"] }
    dict set visited $inst 1
    if {[[$inst getMaster] isBlock]} {
      set port [string map {scan_in scan_out} [[$sink getMTerm] getName]]
      set out [$inst findITerm $port]
      if {$out eq "NULL"} { return [list error "[$inst getName] has no $port"] }
      lappend blocks "[$inst getName]/[[$sink getMTerm] getName]"
      set net [$out getNet]
    } else {
      incr flops
      dict set ::chained $inst 1
      set net [output_net $inst]
    }
  }
}

set scan_flops 0
foreach inst $cells {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} { incr scan_flops }
}
set chained [dict create]
set chains 0
set over {}
set broken {}
set own_chains 0
set scan_inputs [dict create]
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]]} { dict set scan_inputs [$bterm getName] $bterm }
}
foreach name [lsort -dictionary [dict keys $scan_inputs]] {
  set bterm [dict get $scan_inputs $name]
  incr chains
  set result [trace_chain $bterm]
  if {[lindex $result 0] eq "error"} {
    lappend broken "[$bterm getName]: [lindex $result 1]"
    continue
  }
  lassign $result -> out flops blocks
  if {$flops > 0} { incr own_chains }
  if {$flops > $chain_flops} { lappend over "[$bterm getName] $flops" }
  if {$level eq "ctu_top" && [llength $blocks] > 1} { lappend broken "[$bterm getName]: passes [join $blocks { }]" }
}
set loose [expr {$scan_flops - [dict size $chained]}]
if {$level eq "ctu_part"} {
  judge [expr {$chains == $chains_per_partition && $own_chains == $chains}] scan_chains \
    "$chains scan_in pins, $own_chains chains with flops, target $chains_per_partition"
}
judge [expr {![llength $broken]}] scan_stitched \
  "$chains chains, broken: [listed $broken 8]"
judge [expr {![llength $over]}] scan_length \
  "chains over $chain_flops flops: [listed $over]"
judge [expr {$scan_flops > 0 && $loose == 0}] scan_coverage \
  "$scan_flops scan flops, $loose on no chain"

puts "$level: $passed passed, $failed failed"
exit [expr {$failed > 0}]
