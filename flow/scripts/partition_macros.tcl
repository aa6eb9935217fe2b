# SRAM columns along the east edge, pins facing west
#
# The SRAMs stand in columns at the east edge of the core, the last one flush with it, and in
# bank order from the west column and the south end, so each bank's two SRAMs stand together.
# R0 puts the pins on the west side. A channel in front of each column's pins is kept free of
# rows (the row halo equals its width), so the pins stay reachable from M5 and M6 over the
# columns to the west.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set channel [expr {round($::env(SRAM_CHANNEL) * $dbu)}]
set site_width 54

# SRAMs in bank order
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend srams [$inst getName] }
}
set srams [lsort -dictionary $srams]
set count [llength $srams]
if {$count == 0} { return }

set master [[$block findInst [lindex $srams 0]] getMaster]
set width [$master getWidth]
set height [$master getHeight]
set core_height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {int(ceil(double($count) / ($core_height / $height)))}]
set per_column [expr {int(ceil(double($count) / $columns))}]

# Column halves
# The lower half of each column stands on the south edge of the core and the upper half hangs
# from the north edge. The rows left over then form one band across the middle of the
# partition, where the crossbar's wires between the two halves of the pin edge meet, and
# where the first placement with centred columns overflowed its routes. SRAMs of one half stand
# six M4 tracks apart, because a wire to the lowest pin of an SRAM that abuts another broke the
# M4 spacing to the obstruction below it.
set lower [expr {$per_column / 2}]
set m4_pitch [[[ord::get_db_tech] findLayer M4] getPitch]
set pitch [expr {$height + 6 * $m4_pitch}]

set index 0
foreach name $srams {
  set column [expr {$index / $per_column}]
  set position [expr {$index % $per_column}]
  set x [expr {[$core xMax] - ($columns - $column) * $width - ($columns - 1 - $column) * $channel}]
  set x [expr {$x - ($x - [$core xMin]) % $site_width}]
  if {$position < $lower} {
    set y [expr {[$core yMin] + $position * $pitch}]
  } else {
    set y [expr {[$core yMax] - $height - ($per_column - 1 - $position) * $pitch}]
  }
  place_macro -macro_name $name -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation R0
  [$block findInst $name] setPlacementStatus FIRM
  incr index
}
utl::info FLW 903 "Placed $count SRAMs in $columns columns of $per_column."
