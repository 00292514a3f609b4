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
# With the trees built, the port budgets count from the reference register
# that the constraints name. The top's resolved constraints from its views
# name the top's own reference, as its timing alone chose it; the source
# constraints would measure the mean here, over both levels' registers.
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
