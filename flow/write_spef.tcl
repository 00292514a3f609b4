# PARASITICS OF ONE CORNER
# Each corner is extracted in a session of its own, with only that corner's
# libraries loaded.
set view_corner $::env(VIEW_CORNER)
set ::env(CORNERS) $view_corner
set ::env(TYPICAL_LIB_FILES) [concat $::env(TC_NLDM_LIB_FILES) $::env(VIEW_TYPICAL_LIBS)]
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEW_DIR)/[current_design]_$view_corner.spef
