# SCAN CHAINS
# Stitched by location after the first global placement. The chains use the
# scan_in and scan_out bits that nothing else uses yet (all of them in the
# partition, the top's own chains at the top). A chain holds the flops of one
# clock root and edge only, so no lockup latch is needed, and never ends on
# the first stage of a synchronizer.
set max_chain_length $::env(SCAN_MAX_CHAIN_LENGTH)
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

# Clock root: the port or the first cell with more than one input above the
# flop's clock pin, through buffers, inverters and clock gates.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return "undriven [$net getName]"
    }
    if {[string match *dbBTerm* $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
          set net [$pin getNet]
        }
      }
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [$inst getName]
    }
  }
  return unclocked
}

# FREE SCAN PORTS
set free_inputs {}
set free_outputs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[regexp {^scan_in\[([0-9]+)\]$} $name -> index]} {
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      dict set free_inputs $index $bterm
    }
  } elseif {[regexp {^scan_out\[([0-9]+)\]$} $name -> index]} {
    set driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
    if {$driver eq "NULL" || ([string match *dbITerm* $driver] \
        && [string match TIE* [[[$driver getInst] getMaster] getName]])} {
      dict set free_outputs $index $bterm
    }
  }
}
set chain_ports [lsort -integer [dict keys $free_inputs]]
if {$chain_ports ne [lsort -integer [dict keys $free_outputs]] || [llength $chain_ports] == 0} {
  utl::error FLW 920 "Free scan_in bits {$chain_ports} and scan_out bits {[lsort -integer [dict keys $free_outputs]]} differ"
}

# SCAN FLOPS BY CLOCK ROOT AND EDGE
set scan_enable [[$block findBTerm scan_en] getNet]
set domains [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDF([HL])x} [[$inst getMaster] getName] -> edge]} {
    continue
  }
  if {[[$inst findITerm SE] getNet] ne $scan_enable} {
    continue
  }
  dict lappend domains "[clock_root [$inst findITerm CLK]] $edge" $inst
}

# CHAINS PER DOMAIN
# Each domain gets chains in proportion to its flops, at least enough to keep
# every chain within the limit.
set chain_count [llength $chain_ports]
set flop_count 0
dict for {domain flops} $domains {
  incr flop_count [llength $flops]
}
set shares {}
set assigned 0
dict for {domain flops} $domains {
  set share [expr {max(int(ceil([llength $flops] / double($max_chain_length))), \
    int(round($chain_count * [llength $flops] / double($flop_count))))}]
  dict set shares $domain $share
  incr assigned $share
}
while {$assigned > $chain_count} {
  # Take a chain from the domain whose chains are shortest.
  set best ""
  dict for {domain share} $shares {
    if {$share == 1} {
      continue
    }
    set length [expr {[llength [dict get $domains $domain]] / double($share - 1)}]
    if {$length <= $max_chain_length && ($best eq "" || $length < $best_length)} {
      set best $domain
      set best_length $length
    }
  }
  if {$best eq ""} {
    set counts [lmap domain [dict keys $domains] {format "%s: %d" $domain [llength [dict get $domains $domain]]}]
    utl::error FLW 921 "$flop_count scan flops ([join $counts {, }]) do not fit $chain_count chains of $max_chain_length"
  }
  dict incr shares $best -1
  incr assigned -1
}
while {$assigned < $chain_count} {
  set best ""
  dict for {domain share} $shares {
    set length [expr {[llength [dict get $domains $domain]] / double($share)}]
    if {$best eq "" || $length > $best_length} {
      set best $domain
      set best_length $length
    }
  }
  dict incr shares $best
  incr assigned
}

# ORDER BY LOCATION
# The largest domain takes the lowest chain numbers. A domain's flops are cut
# into horizontal strips, one a chain, and each strip is walked in rows of
# about 4 um, alternating west and east.
proc location {inst} {
  lassign [$inst getLocation] x y
  return [list $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
set by_size [lsort -integer -decreasing -index 1 \
  [lmap domain [dict keys $domains] {list $domain [llength [dict get $domains $domain]]}]]
set chains {}
foreach item $by_size {
  set domain [lindex $item 0]
  set flops [dict get $domains $domain]
  set share [dict get $shares $domain]
  set placed [lsort -real -index 2 [lmap inst $flops {location $inst}]]
  set per_chain [expr {int(ceil([llength $placed] / double($share)))}]
  for {set first 0} {$first < [llength $placed]} {incr first $per_chain} {
    set strip [lrange $placed $first [expr {$first + $per_chain - 1}]]
    set rows [dict create]
    foreach item $strip {
      dict lappend rows [expr {int([lindex $item 2] / 4.0)}] $item
    }
    set order {}
    set eastward 1
    foreach row [lsort -integer [dict keys $rows]] {
      set items [lsort -real -index 1 [dict get $rows $row]]
      if {!$eastward} {
        set items [lreverse $items]
      }
      lappend order {*}[lmap item $items {lindex $item 0}]
      set eastward [expr {!$eastward}]
    }
    # A synchronizer's first stage may not end the chain.
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [regexp {(^|\.)meta(\[|\$|$)} [[lindex $order $last] getName]]} {
      incr last -1
    }
    if {$last < [llength $order] - 1} {
      set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    }
    lappend chains [list $domain $order]
  }
}
if {[llength $chains] != $chain_count} {
  utl::error FLW 922 "Made [llength $chains] chains for $chain_count scan ports"
}

# STITCH
set chain_index 0
foreach chain $chains {
  lassign $chain domain order
  set port [lindex $chain_ports $chain_index]
  set scan_in [dict get $free_inputs $port]
  set scan_out [dict get $free_outputs $port]

  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$scan_in getName]]
    $scan_in connect $net
  }
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }

  # The scan output leaves its tie cell for the last flop's output.
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    $scan_out disconnect
    foreach iterm [$old_net getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  $scan_out connect $net
  utl::info FLW 923 [format "Chain %d: %4d flops, clock %s" $port [llength $order] $domain]
  incr chain_index
}
