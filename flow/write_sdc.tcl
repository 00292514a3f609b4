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
write_sdc $::env(VIEW_DIR)/[current_design]_$::env(VIEW_MODE).sdc
