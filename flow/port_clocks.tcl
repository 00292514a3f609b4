# PORT REGISTER CLOCKS
# The sign-off holds the clock at the top's registers on port paths to
# within 5% of the period of their mean, at every corner. The tree can leave
# a few of them early by more than that, on a leaf that it shares with
# registers deep inside. Each leaf net's port registers that arrive more
# than the limit ahead of the mean take one buffer in front of their clock
# pins together, if it brings them nearer. Arrivals are those of the slow
# corner in functional mode, without derates, as for the partition pins.
proc port_register_pins {clock} {
  set clock_pins {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] ne $::env(PARTITION_MASTER)} {
      dict set clock_pins [get_full_name $cell] $pin
    }
  }
  # Scan and reset ports reach every register and carry no port budget
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![string match scan_* [get_full_name $port]] && ![string match *rst_n [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  set found {}
  set cells [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
    [get_fanin -to $outputs -startpoints_only -only_cells]]
  foreach cell $cells {
    set name [get_full_name $cell]
    if {[dict exists $clock_pins $name]} {
      dict set found $name [dict get $clock_pins $name]
    }
  }
  return [dict values $found]
}

proc balance_port_registers {clock limit} {
  set delay_cell [get_lib_cells */$::env(PARTITION_CLOCK_BUFFER)]
  foreach kind {-cell_delay -net_delay} {
    set_timing_derate -early 1.0 $kind
    set_timing_derate -late 1.0 $kind
  }
  set_case_analysis 0 [get_ports scan_mode]

  set pins [port_register_pins $clock]
  set mean [mean_arrival $pins]
  set early {}
  foreach pin $pins {
    if {[get_property $pin arrival_max_rise] < $mean - $limit} {
      dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }

  set added {}
  set changed {}
  set moved 0
  dict for {net loads} $early {
    set error [expr {$mean - [mean_arrival $loads]}]
    set x 0.0
    set y 0.0
    foreach pin $loads {
      set location [[[sta::sta_to_db_pin $pin] getInst] getLocation]
      set x [expr {$x + [ord::dbu_to_microns [lindex $location 0]] / [llength $loads]}]
      set y [expr {$y + [ord::dbu_to_microns [lindex $location 1]] / [llength $loads]}]
    }
    set buffer [insert_buffer -buffer_cell $delay_cell -load_pins $loads -location [list $x $y] \
      -buffer_name port_clock_delay -net_name port_clock_delay]
    set next [expr {$mean - [mean_arrival $loads]}]
    if {abs($next) >= abs($error)} {
      remove_buffers $buffer
      continue
    }
    lappend added [get_full_name $buffer]
    lappend changed $net [get_full_name [get_nets -of_objects [lindex $loads 0]]]
    incr moved [llength $loads]
    utl::info FLW 951 [format "%s: %d port registers %.1f ps ahead of the mean, now %.1f ps" $net [llength $loads] \
      $error $next]
  }
  utl::info FLW 952 [format "%s: %d port registers, mean %.1f ps, %d moved by %d clock buffers" $clock [llength $pins] \
    $mean $moved [llength $added]]
  unset_case_analysis [get_ports scan_mode]
  return [list $added $changed]
}
