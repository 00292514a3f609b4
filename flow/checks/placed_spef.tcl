# PLACEMENT PARASITICS
# Wires estimated from where the cells stand, as a stand-in for extracted
# parasitics until a level is routed.
foreach library $::env(SPEF_LIBS) {
  read_liberty $library
}
read_db $::env(SPEF_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
