# Gcell usage of a global route, and the layout as DEF, for scripts that OpenROAD runs

read_db $::env(USAGE_DB)
write_def $::env(USAGE_DEF)

set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  utl::error FLW 961 "$::env(USAGE_DB) holds no gcell grid."
}
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]

# One line a routing layer, then a row of capacity and usage pairs for each gcell row, south first
set output [open $::env(USAGE_FILE) w]
puts $output "# Gcell usage of $::env(USAGE_DB), written by flow/scripts/gcell_usage.tcl: $columns x $rows gcells"
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getRoutingLevel] == 0} continue
  puts $output "layer [$layer getName] [$layer getDirection]"
  for {set y 0} {$y < $rows} {incr y} {
    set line {}
    for {set x 0} {$x < $columns} {incr x} {
      lappend line [expr {round([$grid getCapacity $layer $x $y])}] [expr {round([$grid getUsage $layer $x $y])}]
    }
    puts $output $line
  }
}
close $output
