# Run as: gatesyn tools/synth.tcl, with the settings in the environment (tools/tools.mk)

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT_DIR)
file mkdir $out_dir

# LIBRARIES
# The first library sets the time unit (ps), so the macros' own come last.
set_thread_count $::env(SYNTH_THREADS)
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high $::env(SYNTH_TIE_HIGH) -low $::env(SYNTH_TIE_LOW) -per_port

# SOURCES
set sources {}
set list_file [open $::env(SYNTH_FILE_LIST)]
foreach line [split [read $list_file] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line] && ![string match "//*" $line]} {
    lappend sources $line
  }
}
close $list_file
set rtl_options [list -top $top -ignore_assertions]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$sources

# REGISTERS AND HIERARCHY
# Registers keep their names and polarity so that equivalence and the
# register-level checks of sign-off can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across

# CONSTRAINTS
# The SDC sources files beside it and signoff's clock-arrival procedures, so
# both folders are opened first.
read_sdc -read_dir /opt/signoff /opt/signoff/sdc.tcl
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

# REPORTS AND NETLIST
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/checks.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat -paths $out_dir/$top.v
