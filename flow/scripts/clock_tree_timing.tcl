# After the clock tree: SRAM clocks on the register tree, then timing repair

# The M5 values that the tree was built with also replace the estimates of signal wires, so the
# flow's own estimates come back before anything is timed.
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc signal_term {inst output} {
  foreach term [$inst getITerms] {
    if {$output ? [$term isOutputSignal] : [$term isInputSignal]} { return $term }
  }
  return NULL
}

proc is_repeater {inst} {
  set cell [get_lib_cells -quiet -of_objects [sta::db_to_sta_inst $inst]]
  expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}
}

proc arrival {iterm} {
  get_property [sta::db_to_sta_pin $iterm] arrival_max_rise
}

# Tree nets
# The tree is walked from each clock source through buffers and inverters, not through clock
# gates, so every net found runs whenever the clock does. Each net keeps its parent, and a leaf
# is a net of even depth in inverters that clocks registers.
proc walk_tree {} {
  global tree_parent tree_even
  set leaves {}
  set queue {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set net [get_nets -quiet -of_objects $source]
      if {$net eq ""} continue
      set net [sta::sta_to_db_net $net]
      set tree_parent([$net getName]) NULL
      set tree_even([$net getName]) 1
      lappend queue $net
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[get_property [sta::db_to_sta_pin $iterm] is_register_clock]} {
        if {![[$inst getMaster] isBlock]} { incr registers }
        continue
      }
      if {![is_repeater $inst]} continue
      set output [signal_term $inst 1]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      set child [$output getNet]
      if {[info exists tree_parent([$child getName])]} continue
      set tree_parent([$child getName]) $net
      set cell [get_lib_cells -of_objects [sta::db_to_sta_inst $inst]]
      set tree_even([$child getName]) [expr {$tree_even([$net getName]) ^ [get_property $cell is_inverter]}]
      lappend queue $child
    }
    if {$registers && $tree_even([$net getName]) && [$net getFirstOutput] ne "NULL"} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Nets of even depth from a leaf's parent up to the root, latest first
proc feeds {leaf} {
  global tree_parent tree_even
  set chain {}
  set net $tree_parent([$leaf getName])
  while {$net ne "NULL"} {
    if {$tree_even([$net getName])} { lappend chain $net }
    set net $tree_parent([$net getName])
  }
  return $chain
}

# SRAM clocks
# Each SRAM gets a copy of a leaf's driver, placed on the row nearest its clock pin and fed from
# the net that feeds the leaf nearest that spot. Hanging the 25 fF pin on a leaf itself would
# slow the leaf's registers. SRAMs far from the rows still come late, so each copy is then tuned
# in level and size towards its aim, SRAM_CLOCK_DELAY after the registers' mean arrival.
proc nearest_row_spot {block x y} {
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set spot_x [expr {min(max($x, [$box xMin]), [$box xMax] - 1000)}]
    set spot_y [$box yMin]
    set distance [expr {abs($spot_x - $x) + abs($spot_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 2]} {
      set best [list $spot_x $spot_y $distance]
    }
  }
  lrange $best 0 1
}

set block [ord::get_db_block]
set leaves [walk_tree]
if {[llength $::sram_clock_pins] && ![llength $leaves]} {
  utl::error FLW 932 "The clock tree has no register leaf to hang the SRAMs on."
}

estimate_parasitics -placement
set total 0.0
set registers 0
foreach pin [all_registers -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
  incr registers
}
set mean [expr {$total / max($registers, 1)}]
set target [expr {$mean + $::env(SRAM_CLOCK_DELAY)}]

set srams [dict create]
foreach entry $::sram_clock_pins {
  dict lappend srams [lindex $entry 0] [lindex $entry 1]
}
set copies {}
set count 0
dict for {name pins} $srams {
  set inst [$block findInst $name]
  set box [[$inst findITerm [lindex $pins 0]] getBBox]
  lassign [nearest_row_spot $block [$box xMin] [$box yMin]] x y
  set nearest ""
  foreach leaf $leaves {
    lassign [[[$leaf getFirstOutput] getInst] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }

  set driver [[$nearest getFirstOutput] getInst]
  set buffer [odb::dbInst_create $block [$driver getMaster] "sram_clock_buffer_$count"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "sram_clock_$count"]
  $net setSigType CLOCK
  [signal_term $buffer 1] connect $net
  foreach pin $pins {
    [$inst findITerm $pin] connect $net
  }
  set chain [feeds $nearest]
  [signal_term $buffer 0] connect [lindex $chain 0]
  lappend copies [list $buffer [$inst findITerm [lindex $pins 0]] $chain]
  incr count
}
estimate_parasitics -placement

proc lateness {copy target} {
  expr {[arrival [lindex $copy 1]] - $target}
}

# One trial: the copy fed from one level with one cell, and how late its SRAM then is
proc try_copy {copy level master target} {
  lassign $copy buffer sram_pin chain
  set input [signal_term $buffer 0]
  if {[$input getNet] ne [lindex $chain $level]} {
    $input disconnect
    $input connect [lindex $chain $level]
  }
  if {[[$buffer getMaster] getName] ne $master} {
    $buffer swapMaster [[ord::get_db] findMaster $master]
  }
  estimate_parasitics -placement
  lateness $copy $target
}

# Tuning, latest SRAM first
# The copy climbs the tree while its SRAM is late, and then each clock cell is tried on the
# last two levels. An early SRAM costs twice what a late one does, since the write data into the
# SRAMs is what sets the clock.
set order [lsort -real -decreasing -index 0 [lmap copy $copies { list [lateness $copy $target] $copy }]]
foreach entry $order {
  set copy [lindex $entry 1]
  lassign $copy buffer sram_pin chain
  set first_master [[$buffer getMaster] getName]
  set level 0
  set late [lateness $copy $target]
  while {$late > 0 && $level + 1 < [llength $chain]} {
    incr level
    set late [try_copy $copy $level $first_master $target]
  }
  set trials {}
  foreach trial_level [lsort -unique [list [expr {max($level - 1, 0)}] $level]] {
    foreach master $::env(CTS_BUF_LIST) {
      set late [try_copy $copy $trial_level $master $target]
      lappend trials [list [expr {$late >= 0 ? $late : -2 * $late}] $trial_level $master]
    }
  }
  lassign [lindex [lsort -real -index 0 $trials] 0] cost best_level best_master
  try_copy $copy $best_level $best_master $target
}

set spread [lmap copy $copies { lateness $copy $target }]
if {[llength $spread]} {
  utl::info FLW 933 [format "Hung %d SRAMs on the register tree, %.1f to %.1f ps from their aim of %.1f ps." \
    $count [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread] $target]
}
detailed_placement

source [file join [file dirname [info script]] scan_reorder.tcl]

# Timing repair
# The port delays count from the tree's mean arrival at the registers, which exists only now, so
# the constraints are read again before repair.
set_dont_use [get_lib_cells *_SL]
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
