# FLAT TIMING OF ONE MODE AT ONE CORNER
# The top's netlist and the partition's are linked into one design, and each
# copy of the partition takes the partition's parasitics under its own path.
# One corner is loaded a session, as sign-off does, because a session with
# several corners mixes their clock latencies.

# LIBRARIES
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}

# NETLISTS
read_verilog $::env(FLAT_PART_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design ctu_top
set partition_cells [get_cells -filter "ref_name == ctu_part" *]
if {[llength $partition_cells] == 0} {
  error "the top netlist holds no ctu_part instance"
}

# An instance name holds brackets, which a pattern would read as a set.
proc literal {name} {
  return [string map {\[ \\\[ \] \\\]} $name]
}

# PARASITICS
read_spef $::env(FLAT_TOP_SPEF)
foreach partition $partition_cells {
  read_spef -path [literal [get_full_name $partition]] $::env(FLAT_PART_SPEF)
}

# CONSTRAINTS
# The top's constraints of the mode give the clocks, the ports, the margins
# and the crossings, which name clocks and so reach into the partitions too.
# Of the partition's own constraints, only the memory derates and the
# collar-select case analysis act inside it, and they are applied here. The
# top's derate on the partition's timing view finds no such cell here, and
# does nothing. The constraints run in this scope, so the settings of this
# script are taken after them.
# With the trees built, the port budgets count from the registers' mean
# clock arrival, which the SDC measures as it is read.
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
read_sdc $::env(FLAT_CONSTRAINTS)/ctu_part/memories.sdc
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
if {$mode eq "func"} {
  foreach partition $partition_cells {
    current_instance [literal [get_full_name $partition]]
    set selects [get_pins {u_bist.bist_sel*/QN}]
    if {[llength $selects] == 0} {
      error "no collar-select register in [get_full_name $partition]"
    }
    set_case_analysis 1 $selects
    current_instance
  }
}
# DESELECTED DATA INPUTS OF SCAN FLOPS
# The kit's scan flops keep an unconditioned setup and hold check on D,
# beside the ones that the Liberty conditions on !SE, and the timer applies
# it whatever SE holds. Where the mode's case analysis holds a scan flop's SE
# at 1 (shift), its data input is deselected and its D checks are taken out.
# Both halves are shown here before any check is taken out: the cell's next
# state, read from its Liberty, does not depend on D with SE at 1 (and a
# plain flop's next state is seen to fail that test), and the timer's
# constant on the flop's own SE pin is 1.
proc liberty_next_state {cell} {
  foreach library $::env(FLAT_LIBS) {
    if {[string match *.gz $library]} {
      continue
    }
    if {![info exists ::liberty_text($library)]} {
      set source [open $library]
      set ::liberty_text($library) [read $source]
      close $source
    }
    set text $::liberty_text($library)
    set start [string first "cell ($cell)" $text]
    if {$start >= 0 && [regexp -start $start {next_state\s*:\s*"([^"]+)"} $text -> state]} {
      return $state
    }
  }
  error "no next_state for $cell in the flat libraries"
}

# 1 when the next state is the same for D at 0 and 1, with SE at 1 and SI
# at either value.
proc ignores_data {state} {
  set formula [string map {* && + ||} [regsub -all {\m(D|SE|SI)\M} $state {$\1}]]
  foreach SI {0 1} {
    set SE 1
    set D 0
    set low [expr $formula]
    set D 1
    if {[expr $formula] != $low} {
      return 0
    }
  }
  return 1
}
if {[ignores_data "!D"]} {
  error "the data-input proof accepts a plain flop's next state"
}

set deselected {}
set selected 0
set proven {}
foreach flop [get_cells -hierarchical -filter "ref_name =~ SDFH*"] {
  set cell [get_property $flop ref_name]
  if {![dict exists $proven $cell]} {
    set state [liberty_next_state $cell]
    if {![ignores_data $state]} {
      error "$cell: next state $state depends on D with SE at 1"
    }
    dict set proven $cell $state
  }
  if {[sta::pin_sim_logic_value [$flop find_pin SE]] eq "1"} {
    lappend deselected $flop
  } else {
    incr selected
  }
}
if {[llength $deselected] > 0} {
  set_disable_timing -from CLK -to D $deselected
}
puts "Scan flops with SE held at 1, D checks taken out: [llength $deselected]; with SE free or at 0, D timed: $selected"
dict for {cell state} $proven {
  puts "  $cell next state $state: independent of D with SE at 1"
}

# Clocks are ideal before the trees are built.
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# WHOLE DESIGN
set prefix $::env(FLAT_OUT)/${mode}_$corner
report_parasitic_annotation > ${prefix}_parasitics.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > ${prefix}_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > ${prefix}_hold.txt
report_tns -max -digits 1 > ${prefix}_tns.txt

# BOUNDARY PATHS
# A path crosses a boundary where it passes a pin of a partition instance.
# Each row names the side that launches and the side that captures.
set boundary [get_pins -of_objects $partition_cells]

proc side {pin partitions} {
  set name [get_full_name $pin]
  foreach partition $partitions {
    set path [get_full_name $partition]
    if {[string first "$path/" $name] == 0} {
      return $path
    }
  }
  return top
}

proc worst {delay} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return "none"
  }
  return [format %.1f [sta::time_sta_ui [[lindex $ends 0] slack]]]
}

set table [open ${prefix}_boundary.txt w]
puts $table [format "%-5s %-4s %-5s %-9s %9s  %-18s %-18s %s" mode corner check group slack_ps from_side to_side \
  "startpoint -> endpoint"]
foreach {check delay} {setup max hold min} {
  set ends [find_timing_paths -through $boundary -path_delay $delay -group_path_count 20 \
    -endpoint_path_count 1 -sort_by_slack]
  foreach end $ends {
    set start [$end startpoint]
    set finish [$end pin]
    puts $table [format "%-5s %-4s %-5s %-9s %9.1f  %-18s %-18s %s -> %s" $mode $corner $check \
      [$end path_group_name] [sta::time_sta_ui [$end slack]] \
      [side $start $partition_cells] [side $finish $partition_cells] \
      [get_full_name $start] [get_full_name $finish]]
  }
}
close $table

# VERDICT
# A mode and corner pass with both slacks known and not negative.
set setup [worst max]
set hold [worst min]
set verdict PASS
if {$setup eq "none" || $hold eq "none" || $setup < 0 || $hold < 0} {
  set verdict FAIL
}
set summary [open ${prefix}_summary.txt w]
puts $summary [format "%-5s %-4s setup WNS %8s ps  hold WNS %8s ps  %d partitions  %s" $mode $corner \
  $setup $hold [llength $partition_cells] $verdict]
close $summary
