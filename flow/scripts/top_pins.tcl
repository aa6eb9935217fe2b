# Top pins: request and writeback on the spine's south edge, L1 on its north edge
#
# Both edges run across the spine only. On the south edge each lane keeps its request and
# writeback bits together, lanes in order from west to east, with the clock, reset and scan pins
# at the centre between the two interfaces' control bits. The north edge groups the L1 request
# and response bits by word slot of the line in the same way.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Ports by bus
set buses [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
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

proc bus_pins {buses names} {
  set pins {}
  foreach bus $names {
    if {[dict exists $buses $bus]} { lappend pins {*}[dict get $buses $bus] }
  }
  return $pins
}

# Edge order, split around the centre
proc edge_order {buses group_buses groups west_centre centre east_centre} {
  set ordered {}
  for {set group 0} {$group < $groups} {incr group} {
    if {$group == $groups / 2} {
      lappend ordered {*}[bus_pins $buses $west_centre] {*}[bus_pins $buses $centre] {*}[bus_pins $buses $east_centre]
    }
    foreach bus $group_buses {
      lappend ordered {*}[bus_slice $buses $bus $group $groups]
    }
  }
  return $ordered
}

set lanes [llength [dict get $buses req_mask]]
set south_pins [edge_order $buses {req_addr req_data req_mask wb_data wb_mask} $lanes \
  {req_valid req_ready req_op req_size req_warp req_reg} \
  {clk rst_n scan_en scan_in scan_out} \
  {wb_valid wb_warp wb_reg wb_credit}]
set slots [expr {[llength [dict get $buses l1req_byte_en]] / 4}]
set north_pins [edge_order $buses {l1req_data l1req_byte_en l1rsp_data} $slots \
  {l1req_valid l1req_ready l1req_op l1req_id l1req_line l1req_sector} {} \
  {l1rsp_valid l1rsp_ready l1rsp_id}]

# Track grids
proc track_positions {block tech layer} {
  set positions [[$block findTrackGrid [$tech findLayer $layer]] getGridX]
  set first [lindex $positions 0]
  list $first [expr {[lindex $positions 1] - $first}]
}

proc on_track {position track} {
  lassign $track first step
  expr {$first + round(double($position - $first) / $step) * $step}
}

# Spine edges
# The three vertical signal layers take the pins in turn, each keeping three slots between its
# own pins.
set layers {M3 M5 M7}
set widths {M3 0.018 M5 0.024 M7 0.032}
set tracks [dict create]
foreach layer $layers {
  dict set tracks $layer [track_positions $block $tech $layer]
}
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set half_span [expr {round(($::env(SPINE_WIDTH) / 2.0 - 1.0) * $dbu)}]

foreach {pins y} [list $south_pins [$die yMin] $north_pins [$die yMax]] {
  set pitch [expr {2.0 * $half_span / [llength $pins]}]
  set slot 0
  foreach name $pins {
    set layer [lindex $layers [expr {$slot % 3}]]
    set x [on_track [expr {round($centre - $half_span + ($slot + 0.5) * $pitch)}] [dict get $tracks $layer]]
    place_pin -pin_name $name -layer $layer -force_to_die_boundary \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -pin_size [list [dict get $widths $layer] 0.2]
    incr slot
  }
}
