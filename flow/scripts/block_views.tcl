# Views of a routed block for the level above: its LEF, or the timing view of one corner
#
# Each corner's view comes from a session with that corner's libraries alone, because with
# several corners loaded every view took the slow corner's clock-to-output, which hid hold misses
# at the top. The constraints lose their driving cells, which a timing model would count into
# every arc (25 ps on the clock pin).

if {[info exists ::env(VIEW_LEF)]} {
  read_db $::env(VIEW_DB)
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  exit
}

foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(VIEW_DB)

# Constraints without driving cells
set source [open $::env(VIEW_SDC)]
set constraints [lsearch -all -inline -not [split [read $source] "\n"] set_driving_cell*]
close $source
set free_inputs $::env(VIEW_DIR)/$::env(VIEW_NAME)_$::env(VIEW_CORNER).sdc
set target [open $free_inputs w]
puts $target [join $constraints "\n"]
close $target
set ::clock_tree_built 1
read_sdc $free_inputs
set_propagated_clock [all_clocks]

read_spef $::env(VIEW_SPEF)

write_timing_model -library_name $::env(VIEW_NAME)_$::env(VIEW_CORNER) \
  $::env(VIEW_DIR)/$::env(VIEW_NAME)_$::env(VIEW_CORNER).lib
