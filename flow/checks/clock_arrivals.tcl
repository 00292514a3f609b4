# CLOCK ARRIVALS AT THE TOP'S AND THE PARTITIONS' REGISTERS
# Each register's arrival is the rising edge at its clock pin, midway between
# the early and the late arrival, as the port budgets count it. A tree's
# insertion delay is the mean of its registers' arrivals, its skew the spread
# between the first and the last.
if {![info exists partition_cells]} {
  source [file join [file dirname [info script]] flat_load.tcl]
}
set prefix $::env(FLAT_OUT)/${mode}_$corner

proc owner {pin partitions} {
  set name [get_full_name $pin]
  foreach partition $partitions {
    set path [get_full_name $partition]
    if {[string first "$path/" $name] == 0} {
      return $path
    }
  }
  return top
}

set table [open ${prefix}_clocks.txt w]
puts $table [format "%-5s %-6s %-9s %-18s %-9s %7s %9s %9s %9s %9s" mode corner clock group sinks count \
  mean_ps first_ps last_ps skew_ps]
foreach clock [all_clocks] {
  if {[get_property $clock is_virtual]} {
    continue
  }
  set clock_name [get_full_name $clock]
  array unset arrivals
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq "" || $late > 1e20 || $early < -1e20} {
      continue
    }
    set kind [expr {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]] ? "srams" : "registers"}]
    lappend arrivals([owner $pin $partition_cells],$kind) [expr {($late + $early) / 2.0}]
  }
  if {[array size arrivals] == 0} {
    continue
  }
  set means {}
  foreach key [lsort -dictionary [array names arrivals]] {
    lassign [split $key ,] group kind
    set values $arrivals($key)
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set first [tcl::mathfunc::min {*}$values]
    set last [tcl::mathfunc::max {*}$values]
    if {$kind eq "registers"} {
      dict set means $group $mean
    }
    puts $table [format "%-5s %-6s %-9s %-18s %-9s %7d %9.1f %9.1f %9.1f %9.1f" $mode $corner $clock_name $group $kind \
      [llength $values] $mean $first $last [expr {$last - $first}]]
  }

  # Each partition's registers against the top's
  if {[dict exists $means top]} {
    set top_mean [dict get $means top]
    dict for {group mean} $means {
      if {$group ne "top"} {
        puts $table [format "%-5s %-6s %-9s %-18s offset from the top's registers %+8.1f ps" $mode $corner $clock_name \
          $group [expr {$mean - $top_mean}]]
      }
    }
  }
}
close $table
