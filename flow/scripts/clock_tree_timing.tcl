# Timing repair after the clock tree
#
# The port delays count from the tree's mean arrival at the registers, which exists only now, so
# the constraints are read again before repair.

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
