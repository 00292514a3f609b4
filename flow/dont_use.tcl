# The flow's floorplan step and its repair after placement size cells
# without barring any, so the barred cells are set before them.
set_dont_use $::env(DONT_USE_CELLS)
