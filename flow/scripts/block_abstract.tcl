# Abstract of a placed block for the level above: its LEF, and the timing view of one corner
#
# Run once a corner, so that each view holds only its own delays. The driving cells of the
# block's constraints are left out, since a timing model would count them into every arc.

foreach library $::env(ABSTRACT_LIBS) {
  read_liberty $library
}
read_db $::env(ABSTRACT_DB)

set source [open $::env(ABSTRACT_SDC)]
set constraints [lsearch -all -inline -not [split [read $source] "\n"] set_driving_cell*]
close $source
set ideal_ports $::env(ABSTRACT_DIR)/ideal_ports.sdc
set target [open $ideal_ports w]
puts $target [join $constraints "\n"]
close $target
read_sdc $ideal_ports

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(ABSTRACT_NAME)_$::env(ABSTRACT_CORNER) $::env(ABSTRACT_DIR)/$::env(ABSTRACT_NAME)_$::env(ABSTRACT_CORNER).lib
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(ABSTRACT_NAME).lef
