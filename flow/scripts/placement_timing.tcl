# Setup repair on the placed design, ahead of legalisation
#
# Repair works in LVT and RVT first. SLVT, which may make up at most 28% of the cells, is then
# offered only as threshold swaps on the paths that still fail.
estimate_parasitics -placement
repair_timing_helper -setup

unset_dont_use [get_lib_cells *_SL]
repair_timing -setup -sequence vt_swap -skip_last_gasp
set_dont_use [get_lib_cells *_SL]
