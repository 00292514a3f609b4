# PARTITION CLOCK DELIVERY
# The tree builder balances a partition's clock pin against the timing view's
# max_clock_tree_path arc, the partition's latest sink. That is an SRAM clock
# pin, some 70 ps after the partition's registers at the slow corner, so the
# registers on both sides of a partition port were clocked that much apart.
# Each partition pin gets a chain of clock buffers until its arrival plus the
# partition's mean insertion delay at its registers meets the mean arrival
# at the top's own registers, within half a buffer's delay. Arrivals are the
# slow corner's in functional mode, without derates.
#
# After the tree the wires are estimates, and routing moved some partitions
# by up to 35 ps. On the routed database a chain can therefore also lose
# buffers, and where partitions without a chain arrive late, every leaf net
# of the top's registers on that clock gets a buffer instead.

proc partition_clock_figures {} {
  set source [open $::env(PARTITION_CLOCKS)]
  set insertion {}
  foreach line [split [read $source] "\n"] {
    if {[llength $line] == 5} {
      dict set insertion [lindex $line 0] [lindex $line 2]
    }
  }
  close $source
  return $insertion
}

proc top_register_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne $::env(PARTITION_MASTER)} {
      lappend pins $pin
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {[llength $pins] ? $total / [llength $pins] : 0.0}]
}

# Place just outside the partition's edge nearest the pin, in um
proc beside_partition {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set macro [[$iterm getInst] getBBox]
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set outside [ord::microns_to_dbu 2.0]
  set edges [list [list [expr {$x - [$macro xMin]}] [expr {[$macro xMin] - $outside}] $y] \
    [list [expr {[$macro xMax] - $x}] [expr {[$macro xMax] + $outside}] $y] \
    [list [expr {$y - [$macro yMin]}] $x [expr {[$macro yMin] - $outside}]] \
    [list [expr {[$macro yMax] - $y}] $x [expr {[$macro yMax] + $outside}]]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# The chain's buffers ahead of a pin, nearest the pin first
proc delay_chain {pin} {
  set chain {}
  while 1 {
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$driver eq ""} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {![string match partition_clock_delay* [get_full_name $cell]]} {
      break
    }
    lappend chain $cell
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
  return $chain
}

# Returns the names of the cells that were added and of the nets that
# changed. With routed 0 it only adds buffers ahead of partition pins.
proc deliver_partition_clocks {routed} {
  set insertion [partition_clock_figures]
  set partitions [get_cells -filter "ref_name == $::env(PARTITION_MASTER)" *]
  if {[llength $partitions] == 0 || [dict size $insertion] == 0} {
    utl::error FLW 945 "No partitions or no partition clock figures in $::env(PARTITION_CLOCKS)"
  }
  set delay_cell [get_lib_cells */$::env(PARTITION_CLOCK_BUFFER)]
  set step $::env(PARTITION_CLOCK_STEP)
  foreach kind {-cell_delay -net_delay} {
    set_timing_derate -early 1.0 $kind
    set_timing_derate -late 1.0 $kind
  }
  set_case_analysis 0 [get_ports scan_mode]
  if {!$routed} {
    estimate_parasitics -placement
  }

  set added {}
  set changed {}
  dict for {clock mean} $insertion {
    if {[llength [get_clocks -quiet $clock]] == 0} {
      continue
    }
    set registers [top_register_pins $clock]
    set target [expr {[mean_arrival $registers] - $mean}]

    # Partitions late beyond what their chains can give back
    set shortfall 0.0
    foreach partition $partitions {
      set pin [get_pins -of_objects $partition -filter "lib_pin_name == $clock"]
      set late [expr {[get_property $pin arrival_max_rise] - $target - $step * [llength [delay_chain $pin]]}]
      set shortfall [expr {max($shortfall, $late)}]
    }
    if {$routed && $shortfall > $step / 2.0} {
      set leaves {}
      foreach pin $registers {
        dict set leaves [get_full_name [get_nets -of_objects $pin]] 1
      }
      set before [mean_arrival $registers]
      foreach name [dict keys $leaves] {
        set driver [lindex [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"] 0]
        if {$driver eq ""} {
          continue
        }
        set box [[[sta::sta_to_db_pin $driver] getInst] getBBox]
        set buffer [insert_buffer -buffer_cell $delay_cell -net [get_nets $name] \
          -location [list [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]]] \
          -buffer_name top_clock_delay -net_name top_clock_delay]
        lappend added [get_full_name $buffer]
        lappend changed $name [get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]
      }
      set target [expr {[mean_arrival $registers] - $mean}]
      utl::info FLW 948 [format "%s: partitions up to %.1f ps late, so %d leaf nets of the top's registers took a buffer, %.1f to %.1f ps" \
        $clock $shortfall [dict size $leaves] $before [mean_arrival $registers]]
    }

    foreach partition $partitions {
      set pin [get_pins -of_objects $partition -filter "lib_pin_name == $clock"]
      set before [get_property $pin arrival_max_rise]
      lassign [beside_partition $pin] x y
      set count 0
      set removed 0
      set error [expr {$target - [get_property $pin arrival_max_rise]}]
      if {$error > $step / 2.0} {
        # Early: buffers go in while each one brings the pin nearer
        while {$count < 12} {
          set buffer [insert_buffer -buffer_cell $delay_cell -load_pins $pin -location [list [expr {$x + 1.5 * $count}] $y] \
            -buffer_name partition_clock_delay -net_name partition_clock_delay]
          set next [expr {$target - [get_property $pin arrival_max_rise]}]
          if {abs($next) >= abs($error)} {
            remove_buffers $buffer
            break
          }
          lappend added [get_full_name $buffer]
          lappend changed [get_full_name [get_nets -of_objects $pin]] \
            [get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == input"]]]
          incr count
          set error $next
          if {$error <= $step / 2.0} {
            break
          }
        }
      } elseif {$routed && $error < -$step / 2.0} {
        # Late: the chain gives buffers back while each one brings it nearer
        while {[llength [delay_chain $pin]] > 0} {
          set cell [lindex [delay_chain $pin] 0]
          set input_net [get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]]
          set location [[sta::sta_to_db_inst $cell] getLocation]
          set name [get_full_name $cell]
          remove_buffers $cell
          set next [expr {$target - [get_property $pin arrival_max_rise]}]
          if {abs($next) >= abs($error)} {
            set buffer [insert_buffer -buffer_cell $delay_cell -load_pins $pin \
              -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]] \
              -buffer_name partition_clock_delay -net_name partition_clock_delay]
            lappend added [get_full_name $buffer]
            lappend changed $input_net [get_full_name [get_nets -of_objects $pin]] \
              [get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == input"]]]
            break
          }
          set added [lsearch -all -inline -not -exact $added $name]
          lappend changed $input_net [get_full_name [get_nets -of_objects $pin]]
          incr removed
          set error $next
          if {$error >= -$step / 2.0} {
            break
          }
        }
      }
      utl::info FLW 946 [format "%s: %s arrived %.1f ps, target %.1f ps, %d buffers added, %d taken out, now %.1f ps" \
        [get_full_name $partition] $clock $before $target $count $removed [get_property $pin arrival_max_rise]]
    }
  }
  utl::info FLW 947 "Partition clock delivery added [llength $added] clock buffers"
  unset_case_analysis [get_ports scan_mode]
  return [list $added [lsort -unique $changed]]
}
