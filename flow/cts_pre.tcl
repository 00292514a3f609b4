# CLOCK WIRES
# The tree is routed on M4 and up, so it is estimated with M5's resistance
# rather than the platform's far higher average for clock wires.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own and clock
# them well ahead of the registers. Their clock pins are taken off while the
# tree is built and hung back on the register tree afterwards.
set ::sram_clock_pins {}
set gates {}
set srams [expr {[info exists ::env(MACRO_MASTERS)] ? $::env(MACRO_MASTERS) : {}}]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] ni $srams} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    continue
  }
  lappend ::sram_clock_pins [list $pin $net]
  lappend gates [list $pin $net]
  $pin disconnect
}
utl::info FLW 940 "Took [llength $::sram_clock_pins] SRAM clock pins off the clock nets"

# SRAM CLOCK GATES
# Each SRAM's clock gate drives the macro's 25 fF clock pin alone. At the
# smallest size and wherever placement left it, it added about 195 ps at the
# slow corner, which the first routed run paid for with some 5,700 hold
# buffers at the SRAM inputs in the logic channels. The gate takes the largest
# size of its threshold voltage and moves to the clock pin.
set moved 0
foreach entry $gates {
  lassign $entry pin net
  foreach driver [$net getITerms] {
    set gate [$driver getInst]
    if {![$driver isOutputSignal] || ![string match ICGx* [[$gate getMaster] getName]]} {
      continue
    }
    set strong [[ord::get_db] findMaster [regsub {^ICGx[0-9]+} [[$gate getMaster] getName] ICGx5]]
    if {$strong ne "NULL"} {
      $gate swapMaster $strong
    }
    set macro [[$pin getInst] getBBox]
    set pin_box [$pin getBBox]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {[$pin_box xMin] <= [$macro xMin]} {
      set x [expr {[$macro xMin] - [[$gate getMaster] getWidth] - [ord::microns_to_dbu 1.6]}]
    } else {
      set x [expr {[$macro xMax] + [ord::microns_to_dbu 1.6]}]
    }
    $gate setLocation $x [expr {min($y, [$macro yMax] - [[$gate getMaster] getHeight])}]
    $gate setPlacementStatus PLACED
    incr moved
  }
}
detailed_placement
utl::info FLW 942 "Sized up and moved $moved SRAM clock gates to their macros' clock pins"
