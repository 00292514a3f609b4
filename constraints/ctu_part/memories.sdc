# SRAM DERATES
# The SRAM macros have only a typical timing view, so they take twice the
# derate of the standard cells.
set rams [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $rams
set_timing_derate -late 1.10 -cell_delay $rams
