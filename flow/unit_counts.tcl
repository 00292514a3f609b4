# Cells and flops of a flat netlist by unit, the first level of the path in
# each instance name. Run as: tclsh flow/unit_counts.tcl NETLIST
set netlist [open [lindex $argv 0]]
set cells [dict create]
set flops [dict create]
set macros [dict create]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s+([A-Za-z][A-Za-z0-9_]*)\s+\\?(\S+)\s+\(} $line -> master name]} {
    continue
  }
  if {$master in {module input output inout wire assign}} {
    continue
  }
  set unit "(top)"
  regexp {^([^./]+)[./]} $name -> unit
  dict incr cells $unit
  dict incr flops $unit 0
  dict incr macros $unit 0
  if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    dict incr flops $unit
  } elseif {![string match *_ASAP7_* $master]} {
    dict incr macros $unit
  }
}
close $netlist

puts [format "%-24s %8s %8s %7s" unit cells flops blocks]
set total_cells 0
set total_flops 0
set total_macros 0
foreach unit [lsort [dict keys $cells]] {
  puts [format "%-24s %8d %8d %7d" $unit [dict get $cells $unit] [dict get $flops $unit] [dict get $macros $unit]]
  incr total_cells [dict get $cells $unit]
  incr total_flops [dict get $flops $unit]
  incr total_macros [dict get $macros $unit]
}
puts [format "%-24s %8d %8d %7d" total $total_cells $total_flops $total_macros]
