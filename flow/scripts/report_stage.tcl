# Timing, area and clock tree of one stage, with setup read at the slow corner and hold at the fast

define_corners slow fast
foreach library $::env(SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
if {[info exists ::env(LAYER_PARASITICS_FILE)]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set_propagated_clock [all_clocks]

# Parasitics
if {$::env(REPORT_PARASITICS) eq "extraction"} {
  set spef [file rootname $::env(REPORT_DB)].spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -$::env(REPORT_PARASITICS)
}

# Area
report_design_area
set block [ord::get_db_block]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
}
puts "standard cells $cells, SLVT $slvt ([format %.1f [expr {100.0 * $slvt / max($cells, 1)}]]%)"

# Slack
report_tns -max
report_tns -min
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -fields {slew cap} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

# Clock tree
# Latency counts from the clock pin, and takes in the trees inside hardened blocks.
report_clock_latency -include_internal_latency -digits 1
report_clock_skew -setup -include_internal_latency -digits 1
report_clock_skew -hold -include_internal_latency -digits 1

# Port registers
# Ports go straight into registers and come straight from them, past any buffers that repair
# added. Those registers, hardened blocks aside, are held to 30 ps about their mean clock arrival.
proc is_repeater {inst} {
  set cell [get_lib_cells -quiet -of_objects [sta::db_to_sta_inst $inst]]
  expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}
}

proc signal_term {inst output} {
  foreach term [$inst getITerms] {
    if {$output ? [$term isOutputSignal] : [$term isInputSignal]} { return $term }
  }
  return NULL
}

proc input_registers {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      set output [signal_term $inst 1]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend registers {*}[input_registers [$output getNet]]
      }
    } else {
      lappend registers $inst
    }
  }
  return $registers
}

proc output_register {net} {
  set driver [$net getFirstOutput]
  while {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
    set input [signal_term [$driver getInst] 0]
    set driver [[$input getNet] getFirstOutput]
  }
  if {$driver eq "NULL"} { return {} }
  return [$driver getInst]
}

proc clock_arrivals {insts} {
  set values {}
  foreach inst [lsort -unique $insts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -quiet -of_objects [sta::db_to_sta_inst $inst] -filter is_register_clock] {
      lappend values [get_property $pin arrival_max_rise]
    }
  }
  return $values
}

set inputs {}
set outputs {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk scan_en}} continue
  if {[$bterm getIoType] eq "INPUT"} {
    lappend inputs {*}[input_registers $net]
  } else {
    lappend outputs {*}[output_register $net]
  }
}
foreach side {inputs outputs} {
  set values [clock_arrivals [set $side]]
  if {![llength $values]} continue
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set spread [expr {max([tcl::mathfunc::max {*}$values] - $mean, $mean - [tcl::mathfunc::min {*}$values])}]
  puts [format "port registers on %s: %d, mean arrival %.1f, farthest from it %.1f" $side [llength $values] $mean $spread]
}

report_check_types -max_slew -max_capacitance -max_fanout -violators
