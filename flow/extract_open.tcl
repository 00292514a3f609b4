# PARASITICS FROM THE OPEN EXTRACTOR
# Reads a routed level from its DEF and the LEFs, gives each cut layer the
# via resistance of the kit's RC table, and extracts with the kit's rules
# into one SPEF, which serves every corner: the rules have a single model.
# Run in OpenROAD, not in the flow's own session, since the closing stage
# times on what this extractor reads (see flow/close_eco.tcl).
foreach lef $::env(OPEN_LEFS) {
  read_lef $lef
}
read_def $::env(OPEN_DEF)

# The RC table gives a via's resistance in kilohms a cut; the technology
# layer holds ohms. A cut layer that the table leaves out keeps none.
set table [open $::env(OPEN_RC_TABLE)]
set cuts 0
foreach line [split [read $table] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohms]} {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL"} {
      error "the RC table names a cut layer $name that the technology lacks"
    }
    $layer setResistance [expr {$kohms * 1000.0}]
    incr cuts
  }
}
close $table
if {$cuts == 0} {
  error "no via resistance read from $::env(OPEN_RC_TABLE)"
}
puts "Via resistance set on $cuts cut layers"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(OPEN_RC_RULES)
write_spef $::env(OPEN_SPEF)
