# SCAN FLOP SWAP
# Every plain flop becomes the scan flop of the same drive and Vt. SDFH and
# SDFL store the complement of the selected input like DFFHQN and DFFLQN, so
# the function is unchanged and a chain inverts at each stage. The scan flop
# has two more pins, which swapMaster refuses, so the flop is made anew under
# its own name and takes over its nets. SE goes to scan_en now, and SI is
# joined when the chains are stitched after global placement. Flops with an
# asynchronous reset have no scan twin and stay out of the chains.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> edge drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 901 "No scan twin for $master_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
utl::info FLW 903 "Swapped $swapped flops for scan flops"
