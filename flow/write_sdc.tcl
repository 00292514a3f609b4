# CONSTRAINTS OF ONE MODE
# The mode's SDC is read on the final database with its tree and parasitics,
# so that each port budget resolves to its reference register as in the
# flow, and is written back as plain constraints without the sourced files
# and procedures.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
foreach corner [sta::scenes] {
  read_spef -corner [$corner name] $::env(VIEW_SPEF)
}
read_sdc $::env(VIEW_SDC)
set sdc $::env(VIEW_DIR)/[current_design]_$::env(VIEW_MODE).sdc
write_sdc $sdc

# CORNER-FREE LIBRARY NAMES
# The writer names the library of the corner that it found a cell in, the
# slow one, so that the SDC would not read with another corner's libraries:
# a driving cell loses its library, and a library cell is named in any
# library. Whole lines that then say the same are written once.
set source [open $sdc]
set lines [split [read $source] \n]
close $source
set written {}
set seen {}
foreach line $lines {
  regsub -all {\s-library\s+\S+} $line {} line
  regsub -all {get_lib_cells \{[^/\}]+/} $line "get_lib_cells \{*/" line
  if {[string match set_* $line] && ![string match {*\\} $line] && [dict exists $seen $line]} {
    continue
  }
  dict set seen $line 1
  lappend written $line
}
set target [open $sdc w]
puts -nonewline $target [join $written \n]
close $target
