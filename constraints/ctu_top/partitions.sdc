# PARTITION DERATES
# The partitions' timing views carry the SRAM macros' typical-only timing, so
# the partitions take the macros' derate.
set partitions [get_lib_cells */ctu_part]
set_timing_derate -early 0.90 -cell_delay $partitions
set_timing_derate -late 1.10 -cell_delay $partitions
