# Partition pins: signals on the west edge grouped by lane, clock and scan on the south edge

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# Ports by bus
set buses [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    set bus $name
    set bit 0
  }
  dict lappend buses $bus [list $bit $name]
}
dict for {bus bits} $buses {
  dict set buses $bus [lmap pair [lsort -integer -index 0 $bits] { lindex $pair 1 }]
}

proc bus_slice {buses bus index count} {
  set bits [dict get $buses $bus]
  set width [expr {[llength $bits] / $count}]
  lrange $bits [expr {$index * $width}] [expr {($index + 1) * $width - 1}]
}

# Edge order
# Lane i carries its pass bits and its result bits together, and lanes run from south to north.
# The pins that every bank reads (pass control, reset and the line slice) sit at the middle.
set lane_buses {pass_hit pass_bank pass_row pass_byte_en pass_data rsp_lane_valid rsp_lane_data}
set slice_buses {pass_line rsp_slice_data rsp_slice_byte_en}
set south_pins {clk scan_en scan_in scan_out}
set lanes [llength [dict get $buses pass_hit]]
set words [expr {[llength [dict get $buses rsp_slice_byte_en]] / 4}]

set lane_groups {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set group {}
  foreach bus $lane_buses {
    lappend group {*}[bus_slice $buses $bus $lane $lanes]
  }
  lappend lane_groups $group
}

set bank_wide {}
dict for {bus bits} $buses {
  if {$bus ni [concat $lane_buses $slice_buses $south_pins]} {
    lappend bank_wide {*}$bits
  }
}
for {set word 0} {$word < $words} {incr word} {
  foreach bus $slice_buses {
    lappend bank_wide {*}[bus_slice $buses $bus $word $words]
  }
}

set half [expr {$lanes / 2}]
set west_pins [concat {*}[lrange $lane_groups 0 [expr {$half - 1}]] $bank_wide {*}[lrange $lane_groups $half end]]

# Track grids
proc track_positions {block tech layer axis} {
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  if {$axis eq "y"} { set positions [$grid getGridY] } else { set positions [$grid getGridX] }
  set first [lindex $positions 0]
  set step [expr {[lindex $positions 1] - $first}]
  list $first $step
}

proc on_track {position track} {
  lassign $track first step
  expr {$first + round(double($position - $first) / $step) * $step}
}

# West edge
# Alternate M4 and M6 from slot to slot, so each layer keeps two slots between its own pins.
set west_layers {M4 M6}
set widths {M4 0.024 M6 0.032}
set low [expr {[$core yMin] + $dbu}]
set high [expr {[$core yMax] - $dbu}]
set count [llength $west_pins]
set pitch [expr {double($high - $low) / $count}]
set tracks [dict create]
foreach layer $west_layers {
  dict set tracks $layer [track_positions $block $tech $layer y]
}

set slot 0
foreach name $west_pins {
  set layer [lindex $west_layers [expr {$slot % 2}]]
  set y [on_track [expr {round($low + ($slot + 0.5) * $pitch)}] [dict get $tracks $layer]]
  place_pin -pin_name $name -layer $layer -force_to_die_boundary \
    -location [list [expr {double([$die xMin]) / $dbu}] [expr {double($y) / $dbu}]] \
    -pin_size [list 0.2 [dict get $widths $layer]]
  incr slot
}

# South edge
# Clock and scan sit within 20 um of the west corner, where the top's clock enters.
set south_track [track_positions $block $tech M5 x]
set x [expr {[$core xMin] + $dbu}]
foreach bus $south_pins {
  foreach name [dict get $buses $bus] {
    set x_on_track [on_track $x $south_track]
    place_pin -pin_name $name -layer M5 -force_to_die_boundary \
      -location [list [expr {double($x_on_track) / $dbu}] [expr {double([$die yMin]) / $dbu}]] \
      -pin_size {0.024 0.2}
    set x [expr {$x + $dbu}]
  }
}
