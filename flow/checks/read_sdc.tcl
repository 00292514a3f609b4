# HAND-OFF SDC
# Read back in a plain timer, on the final netlist and its libraries.
foreach library $::env(READ_LIBS) {
  read_liberty $library
}
read_verilog $::env(READ_NETLIST)
link_design $::env(READ_TOP)

puts "READ SDC $::env(READ_SDC)"
read_sdc $::env(READ_SDC)
