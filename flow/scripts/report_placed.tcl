# Placed design at the slow corner: area, cells, worst paths

foreach library $::env(REPORT_LIBS) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(RESULTS_DIR)/3_place.sdc
if {[info exists ::env(LAYER_PARASITICS_FILE)]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
estimate_parasitics -placement

# Area
report_design_area
set block [ord::get_db_block]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match TAPCELL* $name] || [[$inst getMaster] isBlock]} continue
  incr cells
  if {[string match *_SL $name]} { incr slvt }
}
puts "standard cells $cells, SLVT $slvt ([format %.1f [expr {100.0 * $slvt / $cells}]]%)"

# Timing
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_def $::env(RESULTS_DIR)/3_place.def
