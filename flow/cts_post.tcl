# SRAM CLOCK PINS
foreach entry $::sram_clock_pins {
  lassign $entry pin net
  $pin connect $net
}
utl::info FLW 941 "Hung [llength $::sram_clock_pins] SRAM clock pins back on their clock nets"
estimate_parasitics -placement

# PARTITION CLOCK DELIVERY
# The tree builder balances a partition's clock pin against the timing view's
# max_clock_tree_path arc, the partition's latest sink. That is an SRAM clock
# pin, some 70 ps after the partition's registers at the slow corner, so the
# registers on both sides of a partition port were clocked that much apart.
# Each partition pin is delayed here by a chain of clock buffers until its
# arrival plus the partition's mean insertion delay at its registers meets
# the mean arrival at the top's own registers, within half a buffer's delay.
# Arrivals are the slow corner's in functional mode, without derates.
if {[info exists ::env(PARTITION_CLOCKS)]} {
  set source [open $::env(PARTITION_CLOCKS)]
  set insertion {}
  foreach line [split [read $source] "\n"] {
    if {[llength $line] == 5} {
      dict set insertion [lindex $line 0] [lindex $line 2]
    }
  }
  close $source
  set partitions [get_cells -filter "ref_name == $::env(PARTITION_MASTER)" *]
  if {[llength $partitions] == 0 || [dict size $insertion] == 0} {
    utl::error FLW 945 "No partitions or no partition clock figures in $::env(PARTITION_CLOCKS)"
  }
  set delay_cell [get_lib_cells */$::env(PARTITION_CLOCK_BUFFER)]
  foreach kind {-cell_delay -net_delay} {
    set_timing_derate -early 1.0 $kind
    set_timing_derate -late 1.0 $kind
  }
  set_case_analysis 0 [get_ports scan_mode]
  estimate_parasitics -placement

  proc top_register_mean {clock} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
      if {[get_property [get_cells -of_objects $pin] ref_name] eq $::env(PARTITION_MASTER)} {
        continue
      }
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
    return [expr {$count ? $total / $count : 0.0}]
  }

  set added 0
  dict for {clock mean} $insertion {
    if {[llength [get_clocks -quiet $clock]] == 0} {
      continue
    }
    set target [expr {[top_register_mean $clock] - $mean}]
    foreach partition $partitions {
      set pin [get_pins -of_objects $partition -filter "lib_pin_name == $clock"]
      set before [get_property $pin arrival_max_rise]

      # Just outside the partition's edge nearest the pin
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
      set x [ord::dbu_to_microns $x]
      set y [ord::dbu_to_microns $y]

      set count 0
      while {$count < 12} {
        set late [expr {$target - [get_property $pin arrival_max_rise]}]
        if {$late < $::env(PARTITION_CLOCK_STEP) / 2.0} {
          break
        }
        insert_buffer -buffer_cell $delay_cell -load_pins $pin -location [list [expr {$x + 1.5 * $count}] $y] \
          -buffer_name partition_clock_delay -net_name partition_clock_delay
        incr count
        estimate_parasitics -placement
      }
      incr added $count
      utl::info FLW 946 [format "%s: %s arrived %.1f ps, target %.1f ps, %d buffers, now %.1f ps" \
        [get_full_name $partition] $clock $before $target $count [get_property $pin arrival_max_rise]]
    }
  }
  utl::info FLW 947 "Added $added clock buffers ahead of partition clock pins"
  unset_case_analysis [get_ports scan_mode]
  detailed_placement
}

# CONSTRAINTS AGAINST THE TREE
# The port budgets count from the mean arrival at the registers, which
# exists only now that the tree is built.
set ::clock_tree_built 1
source $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SETUP AND HOLD AT BOTH CORNERS
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
