# Flat timing of the routed top with its four routed partitions, one mode and one corner a session
#
# The partitions' timing views stand in for them while the top is built. This run reads the
# partitions' own netlist and parasitics under each instance instead, so that paths across the
# partition boundary, and the clock from the top's pin down to every partition leaf, are timed as
# they are built.

foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design appledore_lsu

# Constraints
# The top's constraints cover the whole block. The partition's own SRAM derate is added, because
# its constraints are not read here.
set ::SIGNOFF_MODE $::env(FLAT_MODE)
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

# Parasitics
read_spef $::env(FLAT_TOP_SPEF)
set partitions [get_cells -filter "ref_name == bank_partition" u_partition_*]
if {[llength $partitions] != 4} {
  error "expected four partition instances, found [llength $partitions]"
}
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $::env(FLAT_PARTITION_SPEF)
}

set report [open $::env(FLAT_REPORT) w]
puts $report "mode $::env(FLAT_MODE)"
puts $report "corner $::env(FLAT_CORNER)"

# Whole block
# Port budgets count from the mean clock arrival at the port registers. Read flat, that mean takes
# in partition registers too and falls about 50 ps early, so the port paths here are shown but
# judged only by the top's own sign-off, which reads the partitions' views.
puts $report "setup_worst_ns [format %.4f [expr {[sta::worst_slack_cmd max] / 1e-9}]]"
puts $report "setup_total_ns [format %.4f [expr {[sta::total_negative_slack_cmd max] / 1e-9}]]"
puts $report "hold_worst_ns [format %.4f [expr {[sta::worst_slack_cmd min] / 1e-9}]]"
puts $report "hold_total_ns [format %.4f [expr {[sta::total_negative_slack_cmd min] / 1e-9}]]"

# Register to register, inside each level and across the boundary
set sequential [concat [all_registers] [get_cells -hierarchical -filter "ref_name =~ fake*"]]
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -from $sequential -to $sequential -path_delay $delay -group_path_count 1]
  if {![llength $paths]} {
    error "no register to register path for $check"
  }
  set path [lindex $paths 0]
  puts $report "${check}_registers_ns [format %.4f [expr {[$path slack] / 1e-9}]] [get_full_name [$path pin]]"
}

# Partition boundary
# Worst paths into and out of the partitions, through their pins
set into {}
set out_of {}
foreach partition $partitions {
  set name [get_full_name $partition]
  lappend into {*}[get_pins -quiet -filter "direction == input" $name/*]
  lappend out_of {*}[get_pins -quiet -filter "direction == output" $name/*]
}
foreach {label pins} [list into $into out_of $out_of] {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 1]
    if {![llength $paths]} {
      error "no timed path $label the partitions for $check"
    }
    set path [lindex $paths 0]
    set slack [expr {[$path slack] / 1e-9}]
    set endpoint [get_full_name [$path pin]]
    puts $report "boundary_${label}_${check}_ns [format %.4f $slack] $endpoint"
  }
}

# Clock arrival at every flop and SRAM clock pin
# Insertion is the latest late arrival from the block's clock pin, derates included. Skew is the
# spread of the late arrivals over all pins, so every pair counts, related by a path or not.
set clock_pins [all_registers -edge_triggered -clock_pins]
foreach macro [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  set macro_clocks [get_pins -quiet [get_full_name $macro]/*clk]
  if {![llength $macro_clocks]} {
    error "no clock pin on [get_full_name $macro]"
  }
  lappend clock_pins {*}$macro_clocks
}
set latest -1e9
set earliest 1e9
set counted 0
foreach pin $clock_pins {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e6} {
    error "no clock arrival at [get_full_name $pin]"
  }
  incr counted
  if {$arrival > $latest} {
    set latest $arrival
    set latest_pin [get_full_name $pin]
  }
  if {$arrival < $earliest} {
    set earliest $arrival
    set earliest_pin [get_full_name $pin]
  }
}
puts $report "clock_pins $counted"
puts $report "insertion_latest_ns [format %.4f [expr {$latest / 1000.0}]] $latest_pin"
puts $report "insertion_earliest_ns [format %.4f [expr {$earliest / 1000.0}]] $earliest_pin"
puts $report "skew_ns [format %.4f [expr {($latest - $earliest) / 1000.0}]]"
close $report

# Readable detail beside the figures
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $::env(FLAT_REPORT).setup
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $::env(FLAT_REPORT).hold
report_clock_latency -digits 1 > $::env(FLAT_REPORT).latency
report_clock_skew -digits 1 > $::env(FLAT_REPORT).skew
report_clock_skew -hold -digits 1 >> $::env(FLAT_REPORT).skew
