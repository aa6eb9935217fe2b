# Bump points of the top on its M9 straps, as feed points for the drop analysis
#
# Each rail gets a bump every BUMP_PITCH um in both directions, the VSS bumps halfway between
# the VDD ones. A bump is a pad of BUMP_SIZE um over one strap of its rail, and it feeds the
# strap at points BUMP_STEP um apart under the pad, because M9 is thin enough that a single
# point a bump reads about twice the drop of the pad.

read_db $::env(BUMP_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pitch $::env(BUMP_PITCH)
set size $::env(BUMP_SIZE)
set step $::env(BUMP_STEP)

# Straps of a rail on M9, as {x y_low y_high} in um
proc rail_straps {block net_name dbu} {
  set straps {}
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      lappend straps [list $x [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  lsort -real -index 0 $straps
}

set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

set output [open $::env(BUMP_FILE) w]
puts $output "# Bump points on the M9 straps, written by flow/scripts/bump_points.tcl from the routed top"
puts $output {[power]}
set offsets {VDD 0.0 VSS 0.5}
foreach rail {VDD VSS} {
  set straps [rail_straps $block $rail $dbu]
  if {![llength $straps]} {
    utl::error FLW 941 "$rail has no strap on M9."
  }
  set offset [expr {[dict get $offsets $rail] * $pitch}]
  set points {}
  set bumps 0
  for {set bump_x [expr {$die_x0 + $pitch / 4.0 + $offset}]} {$bump_x < $die_x1} {set bump_x [expr {$bump_x + $pitch}]} {
    # Nearest strap of the rail
    set strap [lindex $straps 0]
    foreach candidate $straps {
      if {abs([lindex $candidate 0] - $bump_x) < abs([lindex $strap 0] - $bump_x)} { set strap $candidate }
    }
    lassign $strap x low high
    for {set bump_y [expr {$die_y0 + $pitch / 4.0 + $offset}]} {$bump_y < $die_y1} {set bump_y [expr {$bump_y + $pitch}]} {
      set first [expr {max($low, $bump_y - $size / 2.0)}]
      set last [expr {min($high, $bump_y + $size / 2.0)}]
      if {$first > $last} continue
      for {set y $first} {$y <= $last + 1e-6} {set y [expr {$y + $step}]} {
        lappend points [format {["M9", %.3f, %.3f]} $x $y]
      }
      incr bumps
    }
  }
  puts $output "sources.$rail = \[\n  [join $points ",\n  "]\n\]"
  utl::info FLW 942 "$rail: $bumps bumps, [llength $points] feed points on [llength $straps] straps."
}
close $output
