# Scan chains by clock leaf
#
# The chains are stitched by location before the tree exists, so neighbours on a chain often sit
# on different leaves, and the skew between leaves then needs a hold buffer on most shift paths
# (13,154 of the top's 20,898 hold cells fed a scan input). Once the tree is built, the flops of
# each chain are put in order by leaf: each leaf's flops run together, in their old order, and
# the leaves follow in the order in which the chain first reached them. Chain lengths, the last
# flop of each chain and the lockup latches stay as they were.

set block [ord::get_db_block]

proc is_repeater_master {master} {
  string match {[BI][UN][FV]x*} [$master getName]
}

# What drives a scan input, back through the buffers and inverters that repair put on the way:
# a flop, or the net where the chain starts, which a port buffer ends. The repeaters passed are
# kept in ::passed.
proc scan_source {term} {
  set net [$term getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list net $net]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]]} {
      return [list flop $inst]
    }
    if {![is_repeater_master $master] || [$inst isDoNotTouch]} {
      return [list net $net]
    }
    lappend ::passed $inst
    set net [[$inst findITerm A] getNet]
  }
}

# Chains as stitched
set ::passed {}
set flops {}
set next [dict create]
set starts {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lappend flops $inst
  lassign [scan_source [$inst findITerm SI]] kind source
  if {$kind eq "flop"} {
    dict set next [$source getName] $inst
  } else {
    lappend starts [list $source $inst]
  }
}

set reordered 0
set crossings_before 0
set crossings_after 0
foreach start $starts {
  lassign $start start_net inst
  set order [list $inst]
  while {[dict exists $next [$inst getName]]} {
    set inst [dict get $next [$inst getName]]
    lappend order $inst
  }
  if {[llength $order] < 3} {
    incr reordered [llength $order]
    continue
  }

  # The last flop keeps its place, since whatever continues the chain hangs on its output
  set last [lindex $order end]
  set order [lrange $order 0 end-1]

  # Leaves in order of first visit
  set rank {}
  set keyed {}
  set index 0
  set previous_leaf ""
  foreach inst [concat $order [list $last]] {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} { incr crossings_before }
    set previous_leaf $leaf
    if {$inst eq $last} break
    if {![dict exists $rank $leaf]} {
      dict set rank $leaf [dict size $rank]
    }
    lappend keyed [list [dict get $rank $leaf] $index $inst]
    incr index
  }
  set new_order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
  lappend new_order $last

  # Stitch again, each scan input straight on the previous flop's output
  set previous $start_net
  set previous_leaf ""
  foreach inst $new_order {
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $previous
    set previous [[$inst findITerm QN] getNet]
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} { incr crossings_after }
    set previous_leaf $leaf
  }
  incr reordered [llength $new_order]
}
if {$reordered != [llength $flops]} {
  utl::error FLW 941 "Found $reordered of the [llength $flops] scan flops on [llength $starts] chains."
}

# Repeaters that fed only scan inputs now drive nothing
set names [lsort -unique [lmap inst $::passed { $inst getName }]]
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
      incr removed
      set changed 1
    }
  }
}
utl::info FLW 940 "Put $reordered scan flops on [llength $starts] chains in order by clock leaf:\
  $crossings_before steps between leaves before, $crossings_after after; removed $removed repeaters."
