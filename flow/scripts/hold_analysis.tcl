# Clock arrivals at launch and capture of the worst hold path to or through each given pin, at one
# corner on extracted parasitics. Each line of ANALYSIS_OUT holds the endpoint, its startpoint, the hold
# slack, the data arrival, the clock latency at launch and at capture, and the capture flop's
# clock pin arrival, all in ps.

foreach library $::env(ANALYSIS_LIBS) {
  read_liberty $library
}
read_db $::env(ANALYSIS_DB)
set ::clock_tree_built 1
read_sdc $::env(ANALYSIS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ANALYSIS_SPEF)

set pins_file [open $::env(ANALYSIS_PINS)]
set endpoints [split [string trim [read $pins_file]] "\n"]
close $pins_file

# Clock latency at a register: that of the capture side of a hold path into its data pin
proc register_latency {instance} {
  if {[info exists ::latency($instance)]} {
    return $::latency($instance)
  }
  set latency "-"
  foreach data {D SI} {
    set pin [sta::find_pin "$instance/$data"]
    if {$pin eq "NULL" || $pin eq ""} continue
    set ends [find_timing_paths -path_delay min -to $pin -group_path_count 1]
    if {[llength $ends]} {
      set latency [format %.1f [expr {[[lindex $ends 0] target_clk_delay] * 1e12}]]
      break
    }
  }
  set ::latency($instance) $latency
  return $latency
}

set out [open $::env(ANALYSIS_OUT) w]
puts $out "pin\tstartpoint\tendpoint\tslack\tarrival\tlaunch_latency\tcapture_latency"
set missing 0
foreach name $endpoints {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    incr missing
    continue
  }
  set ends [find_timing_paths -path_delay min -to $pin -group_path_count 1]
  if {![llength $ends]} {
    set ends [find_timing_paths -path_delay min -through $pin -group_path_count 1]
  }
  if {![llength $ends]} {
    puts $out "$name\t-\t-\t-\t-\t-\t-"
    continue
  }
  set end [lindex $ends 0]
  set path [$end path]
  set startpoint [$end startpoint]
  set start [get_full_name $startpoint]
  set launch "port"
  set start_instance [$startpoint instance]
  if {$start_instance ne "NULL" && $start_instance ne ""} {
    set launch [register_latency [get_full_name $start_instance]]
  }
  set endpoint [get_full_name [[$end vertex] pin]]
  puts $out [format "%s\t%s\t%s\t%.1f\t%.1f\t%s\t%.1f" $name $start $endpoint \
    [expr {[$end slack] * 1e12}] [expr {[$end data_arrival_time] * 1e12}] \
    $launch [expr {[$end target_clk_delay] * 1e12}]]
}
close $out
puts "hold_analysis: [llength $endpoints] endpoints, $missing not found"
if {$missing} {
  exit 1
}
