# The stock floorplan step repairs timing before it reads the list of barred cells
set_dont_use $::env(DONT_USE_CELLS)
