# Partitions in the four corners with their pins towards the spine, pending table SRAMs in the spine
#
# The left column holds partitions 0 (south) and 1 (north) mirrored about the Y axis, so their
# west pin edge faces east; the right column holds 2 (north) and 3 (south) unmirrored. Each
# origin sits on the partition's own track grids (M5 across, M4 and M6 up), so its pins meet
# the top's tracks.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set edge [expr {round($::env(PARTITION_EDGE) * $dbu)}]
set x_grid [expr {round(0.048 * $dbu)}]
set y_grid [expr {round(0.192 * $dbu)}]

proc on_grid {value grid} {
  expr {$value - $value % $grid}
}

# Partitions by index
set partitions {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[$master getName] eq "bank_partition"} {
    regexp {(\d+)$} [$inst getName] -> index
    lappend partitions [list $index $inst]
  } else {
    lappend srams $inst
  }
}
set partitions [lsort -integer -index 0 $partitions]
if {[llength $partitions] != 4} {
  utl::error FLW 921 "Found [llength $partitions] partitions, not 4."
}

set width [[[lindex $partitions 0 1] getMaster] getWidth]
set height [[[lindex $partitions 0 1] getMaster] getHeight]
set west [on_grid [expr {[$die xMin] + $edge}] $x_grid]
set east [on_grid [expr {[$die xMax] - $edge - $width}] $x_grid]
set south [on_grid [expr {[$die yMin] + $edge}] $y_grid]
set north [on_grid [expr {[$die yMax] - $edge - $height}] $y_grid]

set slots [list \
  [list $west $south MY] \
  [list $west $north MY] \
  [list $east $north R0] \
  [list $east $south R0]]

foreach partition $partitions slot $slots {
  lassign $partition index inst
  lassign $slot x y orientation
  place_macro -macro_name [$inst getName] -orientation $orientation \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  $inst setPlacementStatus FIRM
}

# Pending table SRAMs
# They stand in one row across the spine, just north of the die's midline, in name order and with
# a channel in front of each one's pins, between the broadcast register and the L1 registers.
set srams [lsort -dictionary [lmap inst $srams { $inst getName }]]
set channel [expr {round($::env(SRAM_CHANNEL) * $dbu)}]
set spine_west [expr {$west + $width + round($::env(SPINE_CHANNEL) * $dbu)}]
set spine_east [expr {$east - round($::env(SPINE_CHANNEL) * $dbu)}]
if {[llength $srams] > 0} {
  set sram_master [[$block findInst [lindex $srams 0]] getMaster]
  set pitch [expr {[$sram_master getWidth] + $channel}]
  set row_width [expr {[llength $srams] * $pitch - $channel}]
  set x [on_grid [expr {($spine_west + $spine_east - $row_width) / 2}] [expr {round(0.054 * $dbu)}]]
  set y [on_grid [expr {([$die yMin] + [$die yMax]) / 2 + round($::env(SPINE_SRAM_OFFSET) * $dbu)}] [expr {round(0.27 * $dbu)}]]
  foreach name $srams {
    place_macro -macro_name $name -orientation R0 \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    [$block findInst $name] setPlacementStatus FIRM
    incr x $pitch
  }
}
utl::info FLW 922 "Placed 4 partitions and [llength $srams] spine SRAMs."
