# Constraints of one mode, as the routed block reads them, for hand-off
#
# The constraint file picks its mode from SIGNOFF_MODE and counts its port budgets from the built
# tree, so each mode is written from the routed database with its parasitics.

foreach library $::env(MODE_LIBS) {
  read_liberty $library
}
read_db $::env(MODE_DB)
set ::SIGNOFF_MODE $::env(MODE_NAME)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(MODE_SPEF)
write_sdc -no_timestamp $::env(MODE_FILE)
