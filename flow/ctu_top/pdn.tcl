# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails on M1 and M2, straps on M5 and M6 feed the cells of the spine, the
# channels and the north strip; pdngen stops the M5 and M6 straps at the
# partitions, whose M6 outside the reserved band is theirs. The M6 straps
# have the partition's pitch and width, and carry the M5 straps' current to
# the M7 straps: M5 and M7 both run north to south, so without M6 the spine
# was fed only where one M5 strap of each net happened to lie under an M7
# strap, and its west edge dropped 4.3% (the sign-off drop analysis of the
# first routed top). M7 straps run the height of the die and take the
# partitions' M6 supply pins. M8 and M9 form the mesh under the bump array.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 5.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen's default M6 to M7 via array breaks the V6 spacing rule.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
# pdngen's default M8 to M9 via array breaks the cut spacing rule.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITION GRID
# The M7 straps land on each partition's M6 supply pins. pdngen's default M6
# to M7 via array breaks the V6 spacing rule.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells ctu_part -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
