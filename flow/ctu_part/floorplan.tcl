set block [ord::get_db_block]

# SCAN FLOPS
source [file dirname [info script]]/../scan_swap.tcl

# TOOL SETTINGS
# Repair settings that only the place-and-route tool knows come from the tool
# layer, which names the file.
if {[info exists ::env(PNR_SETTINGS_TCL)] && $::env(PNR_SETTINGS_TCL) ne ""} {
  source $::env(PNR_SETTINGS_TCL)
}
