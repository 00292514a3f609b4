# INPUTS
set corner $::env(RESET_PORT_CORNER)
foreach file [concat $::env(RESET_PORT_LIBS) $::env(RESET_PORT_NETLIST) $::env(RESET_PORT_SPEF) $::env(RESET_PORT_SDC)] {
  if {![file isfile $file] || [file size $file] == 0} {
    error "missing input $file"
  }
}

foreach library $::env(RESET_PORT_LIBS) {
  read_liberty $library
}
read_verilog $::env(RESET_PORT_NETLIST)
link_design ctu_top
read_spef $::env(RESET_PORT_SPEF)

# CONSTRAINTS
# The timer leaves preset and clear arcs out unless told, and the reset's
# assertion reaches the ports only through the synchronizers' clears.
set sta_preset_clear_arcs_enabled 1
set ::clock_tree_built 1
read_sdc $::env(RESET_PORT_SDC)
set_propagated_clock [all_clocks]

# Arrivals count from the reset's fall at the pin, on no clock. The reset's
# hold false path would also drop its early arrivals, which set the first
# edge; this session checks no hold.
set reset [get_ports core_rst_n]
set_input_delay 0 $reset
unset_path_exceptions -hold -from $reset

# SYNCHRONIZERS
set north_flops {}
set engine_flops {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {[regexp {^u_core_reset_sync[./]} $name]} {
    lappend north_flops $cell
  } elseif {[regexp {^g_engine_reset\[([0-9]+)\][./]u_reset_sync[./]} $name -> engine]} {
    dict lappend engine_flops $engine $cell
  }
}
if {[llength $north_flops] == 0} {
  error "no register of the north reset synchronizer u_core_reset_sync"
}

# The first clear arc on a path, named by its pins, where an input pin of one
# of the registers is followed by an output pin of the same register
proc clear_arc {end flops} {
  set names [lmap flop $flops {get_full_name $flop}]
  set previous ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set cell [get_full_name [get_property $pin instance]]
    if {$previous ne "" && [get_property $pin direction] eq "output" && $cell eq [lindex $previous 0] \
      && $cell in $names} {
      return "[lindex $previous 1] -> [get_full_name $pin]"
    }
    set previous [list $cell [get_full_name $pin]]
  }
  return ""
}

# FIRST EDGE
# The registers that sample the north synchronizer's output. The worst phase
# has their clock edge come just after the output falls there, so the first
# edge leaves the clock source at the earliest fall less the latest clock
# arrival.
set north_names [lmap flop $north_flops {get_full_name $flop}]
set samples {}
foreach pin [get_fanout -from [get_pins -of_objects $north_flops -filter "direction == output"] -endpoints_only] {
  if {[get_property $pin is_port]} {
    error "the north synchronizer's output reaches the port [get_full_name $pin]"
  }
  if {[get_full_name [get_property $pin instance]] ni $north_names} {
    lappend samples $pin
  }
}
if {[llength $samples] == 0} {
  error "no register samples the north synchronizer's output"
}

set early_fall ""
set late_clock ""
foreach pin $samples {
  set ends [find_timing_paths -fall_from $reset -to $pin -path_delay min -unconstrained]
  if {[llength $ends] == 0 || [clear_arc [lindex $ends 0] $north_flops] eq ""} {
    error "no path from core_rst_n through the north synchronizer's clear to [get_full_name $pin]"
  }
  set arrival [get_property [lindex $ends 0] arrival]
  set cell [get_property $pin instance]
  set clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"]
  if {[llength $clock_pin] != 1} {
    error "[get_full_name $cell] has no single clock pin"
  }
  set latency [get_property $clock_pin arrival_max_rise]
  if {$latency eq "" || abs($latency) > 1e6} {
    error "no clock arrival at [get_full_name $clock_pin]"
  }
  puts [format "%s first register %s: reset falls at %s from %.1f ps, clock arrives by %.1f ps" $corner \
    [get_full_name $cell] [get_property $pin name] $arrival $latency]
  if {$early_fall eq "" || $arrival < $early_fall} {
    set early_fall $arrival
  }
  if {$late_clock eq "" || $latency > $late_clock} {
    set late_clock $latency
  }
}

# REQUIRED TIME
# The logic behind the ports takes its reset this many core periods after
# the first edge, and the engine samples ready at that edge with the output
# budget of the engine ports.
set period [get_property [get_clocks core_clk] period]
set periods $::env(RESET_PORT_PERIODS)
set output_budget 380
set required [expr {$periods * $period - $output_budget - $late_clock + $early_fall}]
set bound $::env(RESET_PORT_BOUND)
puts [format "%s D_min %.1f ps  L_max %.1f ps  required %d x %.0f - %d - %.1f + %.1f = %.1f ps  bound %s ps" $corner \
  $early_fall $late_clock $periods $period $output_budget $late_clock $early_fall $required $bound]

# ENGINE PORTS
set verdict PASS
set rows {}
set worst ""
for {set engine 0} {$engine < 8} {incr engine} {
  foreach kind {upd_ready vrd_valid} {
    set name eng${engine}_$kind
    set port [get_ports -quiet $name]
    if {[llength $port] == 0} {
      lappend rows [format "%-4s %-16s %10s %11s %9s %9s  FAIL no such port" $corner $name - - - $bound]
      set verdict FAIL
      continue
    }
    if {![dict exists $engine_flops $engine]} {
      lappend rows [format "%-4s %-16s %10s %11s %9s %9s  FAIL no synchronizer g_engine_reset\[$engine\]" $corner \
        $name - - - $bound]
      set verdict FAIL
      continue
    }
    set ends [find_timing_paths -fall_from $reset -fall_to $port -path_delay max -unconstrained]
    if {[llength $ends] == 0} {
      lappend rows [format "%-4s %-16s %10s %11s %9s %9s  FAIL no falling path from core_rst_n" $corner $name - - - \
        $bound]
      set verdict FAIL
      continue
    }
    set arc [clear_arc [lindex $ends 0] [dict get $engine_flops $engine]]
    if {$arc eq ""} {
      lappend rows [format "%-4s %-16s %10s %11s %9s %9s  FAIL not through its synchronizer's clear" $corner $name \
        - - - $bound]
      set verdict FAIL
      continue
    }
    set arrival [get_property [lindex $ends 0] arrival]
    set slack [expr {$required - $arrival}]
    set result PASS
    if {$arrival > $required || $arrival > $bound} {
      set result FAIL
      set verdict FAIL
    }
    lappend rows [format "%-4s %-16s %10.1f %11.1f %9.1f %9s  %s %s" $corner $name $arrival $required $slack $bound \
      $result $arc]
    if {$worst eq "" || $arrival > [lindex $worst 1]} {
      set worst [list $port $arrival]
    }
  }
}

set summary [open $::env(RESET_PORT_OUT)_summary.txt w]
puts $summary [format "%-4s %-16s %10s %11s %9s %9s  %s" corner pin arrival_ps required_ps slack_ps bound_ps \
  "result clear arc"]
foreach row $rows {
  puts $summary $row
}
close $summary
puts [join $rows \n]

# WORST PIN
if {$worst ne ""} {
  puts [format "%s worst pin %s, arrival %.1f ps, slack %.1f ps" $corner [get_full_name [lindex $worst 0]] \
    [lindex $worst 1] [expr {$required - [lindex $worst 1]}]]
  puts "$corner path of the worst pin, with the required time and slack of the mode's constraints:"
  report_checks -fall_from $reset -fall_to [lindex $worst 0] -path_delay max -unconstrained -format full -digits 1

  # The port budgets count from the clock at a reference register, where
  # the required time above counts from the clock source.
  set reference {}
  if {[info commands at_mean_arrival] ne ""} {
    set reference [at_mean_arrival core_clk]
  }
  if {[dict exists $reference -reference_pin]} {
    set reference [dict get $reference -reference_pin]
    set reference_clock [get_property $reference arrival_min_rise]
    puts [format "%s for information: counted from the reference register %s (clock %.1f ps), the worst slack is %.1f ps" \
      $corner [get_full_name $reference] $reference_clock [expr {$required + $reference_clock - [lindex $worst 1]}]]
  }
}

puts "RESET PORTS $verdict"
if {$verdict ne "PASS"} {
  exit 1
}
