# Lays the logic step's patch file into a copy of the routed top (see the ECO document)

set start [clock seconds]
set report [open $::env(REPORTS_DIR)/eco.rpt w]

proc note {text} {
  puts $::report $text
  puts $text
}

# JSON reader
# Objects come back as dicts, arrays as lists, true and false as 1 and 0, null as an empty string.
proc json_skip {text positionName} {
  upvar 1 $positionName position
  regexp -start $position -indices {\A\s*} $text space
  set position [expr {[lindex $space 1] + 1}]
}

proc json_value {text positionName} {
  upvar 1 $positionName position
  json_skip $text position
  set char [string index $text $position]
  if {$char eq "\{" || $char eq "\["} {
    set object [expr {$char eq "\{"}]
    set close [expr {$object ? "\}" : "\]"}]
    set result {}
    incr position
    json_skip $text position
    if {[string index $text $position] eq $close} {
      incr position
      return $result
    }
    while {1} {
      if {$object} {
        lappend result [json_value $text position]
        json_skip $text position
        if {[string index $text $position] ne ":"} {
          utl::error FLW 960 "Patch: ':' expected at character $position."
        }
        incr position
      }
      lappend result [json_value $text position]
      json_skip $text position
      set char [string index $text $position]
      incr position
      if {$char eq $close} {
        return $result
      }
      if {$char ne ","} {
        utl::error FLW 961 "Patch: ',' or '$close' expected at character [expr {$position - 1}]."
      }
    }
  }
  if {$char eq "\""} {
    if {![regexp -start $position -indices {\A"((?:[^"\\]|\\.)*)"} $text quoted body]} {
      utl::error FLW 962 "Patch: unterminated string at character $position."
    }
    set position [expr {[lindex $quoted 1] + 1}]
    return [subst -nocommands -novariables [string range $text {*}$body]]
  }
  if {![regexp -start $position -indices {\A(?:-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?|true|false|null)} $text token]} {
    utl::error FLW 963 "Patch: no value at character $position."
  }
  set position [expr {[lindex $token 1] + 1}]
  return [string map {true 1 false 0 null {}} [string range $text {*}$token]]
}

set file [open $::env(ECO_PATCH)]
set text [read $file]
close $file
set position 0
set patch [json_value $text position]
json_skip $text position
if {$position < [string length $text]} {
  utl::error FLW 964 "Patch: text after the patch at character $position."
}
# Edits, and what the logic step writes for the record
set edits {nets_to_add cells_to_add new_flops pins_to_move cells_to_remove nets_to_remove}
foreach key [dict keys $patch] {
  if {$key ni $edits && $key ni {design points size generated_by base_netlist revised_netlist}} {
    utl::error FLW 965 "Patch: unknown key '$key'."
  }
}
foreach key $edits {
  if {![dict exists $patch $key]} {
    dict set patch $key {}
  }
}

# Design
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(ECO_BASE)
read_sdc $::env(ECO_BASE_SDC)
if {[info exists ::env(LAYER_PARASITICS_FILE)]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]
if {[dict exists $patch design] && [dict get $patch design] ne [$block getName]} {
  utl::error FLW 984 "Patch: written for [dict get $patch design], not for [$block getName]."
}
note "patch $::env(ECO_PATCH)"
note "base $::env(ECO_BASE)"

remove_fillers

# Netlist queries
# Names are looked up as the database holds them (a\[0\]) and as a netlist writes them (\a[0] ).
proc find_named {kind name} {
  set bare [string trim $name]
  if {[string index $bare 0] eq "\\"} {
    set bare [string range $bare 1 end]
  }
  foreach candidate [list $name $bare [string map {[ \\[ ] \\]} $bare] [string map {\\[ [ \\] ]} $bare]] {
    set object [$::block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  return NULL
}

# New names lose a netlist's escape (\a[0] ) and are kept otherwise.
proc new_name {name} {
  set name [string trim $name]
  if {[string index $name 0] eq "\\"} {
    set name [string range $name 1 end]
  }
  return $name
}

proc find_inst {name} {
  set inst [find_named Inst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 966 "Patch: no cell $name."
  }
  return $inst
}

proc find_net {name} {
  set net [find_named Net $name]
  if {$net eq "NULL"} {
    utl::error FLW 967 "Patch: no net $name."
  }
  return $net
}

proc find_pin {inst pin} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} {
    utl::error FLW 968 "Patch: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin."
  }
  return $term
}

proc signal_pins {inst direction} {
  set pins {}
  foreach term [$inst getITerms] {
    set mterm [$term getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $direction} {
      lappend pins $term
    }
  }
  return $pins
}

proc lib_cell {inst} {
  get_lib_cells -quiet -of_objects [sta::db_to_sta_inst $inst]
}

proc repeater_kind {inst} {
  set cell [lib_cell $inst]
  if {$cell eq ""} {
    return ""
  }
  if {[get_property $cell is_buffer]} {
    return buffer
  }
  if {[get_property $cell is_inverter]} {
    return inverter
  }
  return ""
}

proc is_register {inst} {
  set cell [lib_cell $inst]
  expr {$cell ne "" && ![[$inst getMaster] isBlock] && [get_property $cell is_sequential]
        && ![get_property $cell is_clock_gate]}
}

proc clock_pin {inst} {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] eq "CLOCK"} {
      return $term
    }
  }
  return NULL
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc term_centre {term} {
  if {[string match *dbBTerm $term]} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  centre [$term getInst]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Cells and their places, fillers aside
proc placement {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isFiller]} {
      dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $cells
}

# Added, removed, resized and moved cells against an earlier placement
proc changes {before} {
  set now [placement]
  set result [dict create added {} removed {} resized {} moved {}]
  dict for {name place} $now {
    if {![dict exists $before $name]} {
      dict lappend result added $name
      continue
    }
    set old [dict get $before $name]
    if {[lindex $old 0] ne [lindex $place 0]} {
      dict lappend result resized $name
    }
    if {[lrange $old 1 end] ne [lrange $place 1 end]} {
      dict lappend result moved $name
    }
  }
  dict for {name place} $before {
    if {![dict exists $now $name]} {
      dict lappend result removed $name
    }
  }
  return $result
}

proc nets_of {names} {
  set nets {}
  foreach name $names {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} continue
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [$net getName]
      }
    }
  }
  return $nets
}

# Only new and resized cells may move: the rest is locked while the placer legalises.
proc legalise {movable} {
  set free [dict create]
  foreach name $movable {
    dict set free $name 1
  }
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

set rerouted {}
proc destroy_wires {names} {
  foreach name [lsort -unique $names] {
    set net [$::block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend ::rerouted $name
  }
}

# Scan chains
# Each scan flop's SI is traced back past hold buffers and inverters to the flop or port before
# it. The chains are counted in the top's own flops; the partitions' segments are not seen here.
proc scan_source {term} {
  set net [$term getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list port [$net getName]]
    }
    set inst [$driver getInst]
    if {[repeater_kind $inst] eq ""} {
      return [list cell [$inst getName]]
    }
    set net [[lindex [signal_pins $inst INPUT] 0] getNet]
  }
  return {none {}}
}

set flops [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
    dict set flops [$inst getName] [scan_source [$inst findITerm SI]]
  }
}
set next [dict create]
set heads {}
dict for {name source} $flops {
  lassign $source kind from
  if {$kind eq "cell" && [dict exists $flops $from]} {
    dict set next $from $name
  } else {
    lappend heads [list $from $name]
  }
}
set chains {}
set chain_of [dict create]
foreach head [lsort -dictionary -index 0 $heads] {
  lassign $head source flop
  set members {}
  while {1} {
    lappend members $flop
    dict set chain_of $flop [llength $chains]
    if {![dict exists $next $flop]} break
    set flop [dict get $next $flop]
  }
  lappend chains [dict create source $source length [llength $members]]
}
if {[dict size $chain_of] != [dict size $flops]} {
  utl::error FLW 969 "Only [dict size $chain_of] of [dict size $flops] scan flops lie on a chain\
    from a scan input."
}
set lengths_before [lmap chain $chains { dict get $chain length }]
note "scan chains before: $lengths_before"

set base [placement]
set touched {}

# Patch
global_route -start_incremental

foreach name [dict get $patch nets_to_add] {
  if {[find_named Net $name] ne "NULL"} {
    utl::error FLW 970 "Patch: net $name is there already."
  }
  lappend touched [[odb::dbNet_create $block [new_name $name]] getName]
}

# A new flop's scan pins are stitched below, and its clock pin joins a leaf of the tree.
set new_cells {}
set created [dict create]
set flop_names {}
foreach flop [dict get $patch new_flops] {
  lappend flop_names [dict get $flop name]
  if {[dict exists $flop scan pins]} {
    foreach pin [dict get $flop scan pins] {
      if {$pin ni {SE SI}} {
        utl::error FLW 985 "Patch: [dict get $flop name] asks for scan pin $pin; only SE and SI are stitched."
      }
    }
  }
  if {[dict exists $flop scan stitch] && ![dict get $flop scan stitch]} {
    utl::error FLW 986 "Patch: [dict get $flop name] is a flop off the scan chains, which the layout step does not make."
  }
}
foreach cell [concat [dict get $patch cells_to_add] [dict get $patch new_flops]] {
  set name [dict get $cell name]
  if {[dict exists $created $name]} continue
  dict set created $name 1
  set master [$db findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    utl::error FLW 971 "Patch: no master [dict get $cell master] for $name."
  }
  if {[find_named Inst $name] ne "NULL"} {
    utl::error FLW 972 "Patch: cell $name is there already."
  }
  set inst [odb::dbInst_create $block $master [new_name $name]]
  if {[dict exists $cell pins]} {
    dict for {pin net} [dict get $cell pins] {
      set term [find_pin $inst $pin]
      if {$name in $flop_names && ($pin in {SI SE} || [[$term getMTerm] getSigType] eq "CLOCK")} {
        utl::warn FLW 983 "Patch: $name/$pin is left to the scan and clock stitching below."
        continue
      }
      $term connect [find_net $net]
      lappend touched [[find_net $net] getName]
    }
  }
  lappend new_cells $inst
}

foreach move [dict get $patch pins_to_move] {
  set inst [find_inst [dict get $move instance]]
  set term [find_pin $inst [dict get $move pin]]
  set old [find_net [dict get $move old_net]]
  set new [find_net [dict get $move new_net]]
  if {[$term getNet] ne $old} {
    utl::error FLW 973 "Patch: [$inst getName]/[dict get $move pin] is not on [$old getName]."
  }
  $term disconnect
  $term connect $new
  lappend touched [$old getName] [$new getName]
}

# Removed cells
# A removed scan flop leaves its chain: the first cell after it on the chain takes its SI net.
foreach name [dict get $patch cells_to_remove] {
  set inst [find_inst $name]
  if {[[$inst getMaster] isBlock] || ([clock_pin $inst] ne "NULL" && ![is_register $inst])} {
    utl::error FLW 974 "Patch: $name is a block, macro or clock cell, which an ECO leaves in place."
  }
  foreach output [signal_pins $inst OUTPUT] {
    set net [$output getNet]
    if {$net eq "NULL"} continue
    foreach term [$net getITerms] {
      if {[[$term getMTerm] getSigType] eq "CLOCK"} {
        utl::error FLW 975 "Patch: $name drives the clock pin of [[$term getInst] getName]."
      }
    }
  }
  set flop [$inst getName]
  if {[dict exists $chain_of $flop]} {
    set chain [dict get $chain_of $flop]
    set length [dict get [lindex $chains $chain] length]
    lset chains $chain [dict replace [lindex $chains $chain] length [expr {$length - 1}]]
    dict unset chain_of $flop
    set scan_in [[$inst findITerm SI] getNet]
    if {[dict exists $next $flop]} {
      set term [[$block findInst [dict get $next $flop]] findITerm SI]
      while {[set driver [[$term getNet] getFirstOutput]] ne "NULL" && [$driver getInst] ne $inst} {
        set term [lindex [signal_pins [$driver getInst] INPUT] 0]
      }
      lappend touched [[$term getNet] getName] [$scan_in getName]
      $term disconnect
      $term connect $scan_in
    }
  }
  lappend touched {*}[nets_of [list $flop]]
  odb::dbInst_destroy $inst
}

# Nets that the patch leaves without any connection
foreach name [dict get $patch nets_to_remove] {
  set net [find_net $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]]} {
    utl::error FLW 987 "Patch: net [$net getName] still has connections, though the patch removes it."
  }
  lappend touched [$net getName]
}

# Places of new cells
# Each pin pulls its cell towards the net's driver (an input) or the middle of its loads (an
# output); pins on other new cells count once those have a place.
proc middle {points} {
  set count [llength $points]
  list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / $count}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / $count}]
}

set places [dict create]
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_cells {
    set points {}
    foreach term [concat [signal_pins $inst INPUT] [signal_pins $inst OUTPUT]] {
      set input [$term isInputSignal]
      set net [$term getNet]
      if {$net eq "NULL"} continue
      set others {}
      foreach other [concat [$net getITerms] [$net getBTerms]] {
        if {[string match *dbITerm $other]} {
          if {[$other getInst] eq $inst} continue
          if {$input == [$other isInputSignal]} continue
          set owner [$other getInst]
          if {[dict exists $places $owner]} {
            lappend others [dict get $places $owner]
          } elseif {$owner ni $new_cells} {
            lappend others [term_centre $other]
          }
        } elseif {$input == ([$other getIoType] eq "INPUT")} {
          lappend others [term_centre $other]
        }
      }
      if {[llength $others]} {
        lappend points [middle $others]
      }
    }
    if {[llength $points]} {
      dict set places $inst [middle $points]
    }
  }
}
set core [$block getCoreArea]
foreach inst $new_cells {
  if {![dict exists $places $inst]} {
    utl::warn FLW 976 "[$inst getName] connects to nothing placed; it starts in the middle of the core."
    dict set places $inst [list [expr {([$core xMin] + [$core xMax]) / 2}] \
      [expr {([$core yMin] + [$core yMax]) / 2}]]
  }
  lassign [dict get $places $inst] x y
  set master [$inst getMaster]
  set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Clock leaves below a net, each with the count of inverters above it (odd or even)
proc clock_leaves {net parity} {
  set leaves {}
  set registers 0
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getIoType] ne "INPUT"} continue
    set inst [$term getInst]
    set kind [repeater_kind $inst]
    if {$kind ne ""} {
      set output [[lindex [signal_pins $inst OUTPUT] 0] getNet]
      if {$output ne "NULL"} {
        lappend leaves {*}[clock_leaves $output [expr {$kind eq "inverter" ? !$parity : $parity}]]
      }
    } elseif {[[$term getMTerm] getSigType] eq "CLOCK" && [is_register $inst]} {
      incr registers
    }
  }
  if {$registers} {
    lappend leaves [list $net $parity]
  }
  return $leaves
}

proc leaf_distance {net point} {
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    lassign [term_centre $term] x y
    lappend xs $x
    lappend ys $y
  }
  lassign $point x y
  set dx [expr {max(0, [tcl::mathfunc::min {*}$xs] - $x, $x - [tcl::mathfunc::max {*}$xs])}]
  set dy [expr {max(0, [tcl::mathfunc::min {*}$ys] - $y, $y - [tcl::mathfunc::max {*}$ys])}]
  expr {$dx + $dy}
}

# New flops
# Each joins the nearest leaf of its clock's tree that has the same polarity as its sibling, the
# register of the base that shares its clock source (the clock port or a clock gate) in the new
# synthesis. It takes the scan enable of the nearest scan flop, and enters the shortest chain just
# ahead of that chain's nearest flop, so that it inherits any hold buffers on that SI.
set leaves [dict create]
foreach flop [dict get $patch new_flops] {
  set inst [find_inst [dict get $flop name]]
  set point [dict get $places $inst]
  foreach pin {SI SE} {
    find_pin $inst $pin
  }
  set clock [clock_pin $inst]
  set scan_out [lindex [signal_pins $inst OUTPUT] 0]
  if {$clock eq "NULL" || $scan_out eq ""} {
    utl::error FLW 977 "Patch: [$inst getName] has no clock pin or output."
  }

  # A patch written by hand may name the clock gate instead of a sibling.
  set source [dict get $flop clock]
  if {[dict exists $source sibling]} {
    set reference [find_inst [dict get $source sibling]]
  } elseif {[dict exists $source revised_source kind] && [dict get $source revised_source kind] eq "clock gate"} {
    set reference [find_inst [dict get $source revised_source name]]
  } else {
    utl::error FLW 988 "Patch: [$inst getName] names neither a sibling register nor a clock gate."
  }
  set cell [lib_cell $reference]
  if {$cell ne "" && [get_property $cell is_clock_gate]} {
    set root [[lindex [signal_pins $reference OUTPUT] 0] getNet]
    set parity 0
  } elseif {[is_register $reference]} {
    set root [[clock_pin $reference] getNet]
    set parity 0
    while {[set driver [$root getFirstOutput]] ne "NULL"
           && [set kind [repeater_kind [$driver getInst]]] ne ""} {
      set root [[lindex [signal_pins [$driver getInst] INPUT] 0] getNet]
      if {$kind eq "inverter"} {
        set parity [expr {!$parity}]
      }
    }
  } else {
    utl::error FLW 978 "Patch: [$reference getName], the clock of [$inst getName], is no register\
      or clock gate."
  }
  if {![dict exists $leaves [$root getName]]} {
    dict set leaves [$root getName] [clock_leaves $root 0]
  }
  set best {}
  foreach leaf [dict get $leaves [$root getName]] {
    lassign $leaf net leaf_parity
    if {$leaf_parity != $parity} continue
    set gap [leaf_distance $net $point]
    if {$best eq "" || $gap < [lindex $best 1]} {
      set best [list $net $gap]
    }
  }
  if {$best eq ""} {
    utl::error FLW 979 "No clock leaf below [$root getName] for [$inst getName]."
  }
  set leaf [lindex $best 0]
  $clock connect $leaf
  lappend touched [$leaf getName]

  set neighbour {}
  foreach name [dict keys $chain_of] {
    set other [$block findInst $name]
    if {$other eq "NULL" || [[$other findITerm SE] getNet] eq "NULL"} continue
    set gap [distance [centre $other] $point]
    if {$neighbour eq "" || $gap < [lindex $neighbour 1]} {
      set neighbour [list $other $gap]
    }
  }
  set enable [[[lindex $neighbour 0] findITerm SE] getNet]
  [$inst findITerm SE] connect $enable
  lappend touched [$enable getName]

  set shortest [tcl::mathfunc::min {*}[lmap chain $chains { dict get $chain length }]]
  set target {}
  dict for {name chain} $chain_of {
    if {[dict get [lindex $chains $chain] length] != $shortest} continue
    set other [$block findInst $name]
    if {$other eq "NULL"} continue
    set gap [distance [centre $other] $point]
    if {$target eq "" || $gap < [lindex $target 1]} {
      set target [list $other $gap]
    }
  }
  set follower [lindex $target 0]
  set chain [dict get $chain_of [$follower getName]]
  set follower_in [$follower findITerm SI]
  set scan_in [$follower_in getNet]
  if {[$scan_out getNet] eq "NULL"} {
    $scan_out connect [odb::dbNet_create $block "[$inst getName]_scan"]
  }
  $follower_in disconnect
  $follower_in connect [$scan_out getNet]
  [$inst findITerm SI] connect $scan_in
  lappend touched [$scan_in getName] [[$scan_out getNet] getName]
  dict set chain_of [$inst getName] $chain
  lset chains $chain [dict replace [lindex $chains $chain] length [expr {$shortest + 1}]]
  set hint [expr {[dict exists $source leaf_net] ? " (the sibling's is [dict get $source leaf_net])" : ""}]
  note "flop [$inst getName]: clock leaf [$leaf getName]$hint, scan enable [$enable getName],\
    chain [dict get [lindex $chains $chain] source] ahead of [$follower getName]"
}

set lengths [lmap chain $chains { dict get $chain length }]
note "scan chains after: $lengths"
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  utl::error FLW 980 "The scan chains differ by more than one flop: $lengths."
}

# Nets left without a driver
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    continue
  }
  set loads 0
  set drivers [llength [$net getBTerms]]
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$loads && !$drivers} {
    utl::error FLW 981 "Net $name has loads and no driver after the patch."
  }
}

# Placement and global routes of the patch
set edited [changes $base]
legalise [dict get $edited added]
set edited [changes $base]
lappend touched {*}[nets_of [concat [dict get $edited added] [dict get $edited moved]]]
destroy_wires $touched
global_route -end_incremental

# Timing repair on the changed nets
# Every other net and cell is held with dont_touch, so that the repair can only size the new
# cells and buffer the changed nets. A cell of the start that changed its size would have to be
# placed again, and the frozen placement allows no such move.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
set patched [placement]
set free_cells [dict create]
set free_nets [dict create]
foreach name [dict get $edited added] {
  dict set free_cells $name 1
}
foreach name $touched {
  if {[$block findNet $name] ne "NULL"} {
    dict set free_nets $name 1
  }
}
# The repair places its buffers itself and may push a neighbour aside to make room, which
# dont_touch does not prevent, so the cells of the start are also locked in place.
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $free_cells [$inst getName]]} {
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
}
foreach net [$block getNets] {
  if {![dict exists $free_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}

set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] 1
}

global_route -start_incremental
set margins {}
if {[info exists ::env(SLEW_MARGIN)]} {
  lappend margins -slew_margin $::env(SLEW_MARGIN)
}
if {[info exists ::env(CAP_MARGIN)]} {
  lappend margins -cap_margin $::env(CAP_MARGIN)
}
repair_design {*}$margins
set setup_margin [expr {[info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : 0}]
set hold_margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0}]
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
  -skip_cell_moves
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves

foreach object [concat [$block getInsts] [$block getNets]] {
  $object setDoNotTouch 0
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set repaired [changes $patched]
legalise [concat [dict get $repaired added] [dict get $repaired resized]]

# Repair cells and nets take the ECO's prefix, so that no later step mistakes them for the base's.
set prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "eco_"}]
proc fresh_name {kind} {
  while {1} {
    set name "$::prefix$kind[incr ::counters($kind)]"
    if {[$::block findInst $name] eq "NULL" && [$::block findNet $name] eq "NULL"} {
      return $name
    }
  }
}
foreach name [dict get $repaired added] {
  [$block findInst $name] rename [fresh_name repair_cell]
}
foreach net [$block getNets] {
  if {![dict exists $nets_before [$net getName]]} {
    $net rename [fresh_name repair_net]
  }
}
set repaired [changes $patched]
dict for {kind names} $repaired {
  note "repair: [llength $names] cells $kind"
}
destroy_wires [nets_of [concat {*}[dict values [dict remove $repaired removed]]]]
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Detailed route
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
foreach {variable option} {OR_SEED -or_seed VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
                           VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
                           DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend route_args $option $::env($variable)
  }
}
detailed_route {*}$route_args

# Threshold swaps on extracted wires
# Sizing alone could not take back what the patch added to the late paths through it. A swap
# keeps a cell's footprint, so that cells of the start on those paths may take SLVT without a
# move, as the flow's placement repair allows. Their pins are not always drawn alike in each
# threshold (OA211x2 R and L), so the nets of a swapped cell are routed again.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
report_worst_slack -max
report_worst_slack -min
set swapped [placement]
global_route -start_incremental
unset_dont_use [get_lib_cells *_SL]
repair_timing -setup -sequence vt_swap -setup_margin $::env(ECO_SWAP_MARGIN) -skip_last_gasp
set_dont_use [get_lib_cells *_SL]

# The repair pads hold where a swap took too much of it, and such a buffer needs a place and wires.
set padded [dict get [changes $swapped] added]
foreach name $padded {
  set inst [$block findInst $name]
  $inst rename [fresh_name repair_cell]
  foreach term [concat [signal_pins $inst INPUT] [signal_pins $inst OUTPUT]] {
    set net [$term getNet]
    if {$net ne "NULL" && ![dict exists $nets_before [$net getName]] && ![string match $prefix* [$net getName]]} {
      $net rename [fresh_name repair_net]
    }
  }
}
set padded [dict get [changes $swapped] added]
set swaps [dict get [changes $swapped] resized]
legalise $padded
destroy_wires [nets_of [concat $padded $swaps]]
global_route -end_incremental
if {[llength $padded] || [llength $swaps]} {
  detailed_route {*}$route_args
}
note "threshold swaps: [llength $swaps] cells, [llength $padded] hold buffers"
report_worst_slack -max
report_worst_slack -min

# Antennas
set rounds 0
while {[set antennas [check_antennas]] > 0 && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

set file [open $::env(REPORTS_DIR)/5_route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file

# Cell budget
set edited [changes $base]
set changed [lsort -unique [concat {*}[dict values [dict remove $edited removed]]]]
if {[llength $changed] > $::env(ECO_CELL_BUDGET)} {
  utl::error FLW 982 "The ECO adds, resizes or moves [llength $changed] cells, over the budget of\
    $::env(ECO_CELL_BUDGET)."
}

# Fill
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

set faults [check_wiring]
if {$faults > 0} {
  utl::error FLW 989 "The ECO left $faults wiring faults."
}

# The router's count again, from a check of the whole filled layout
drt::check_drc -output_file $::env(REPORTS_DIR)/eco_drc.rpt
set file [open $::env(REPORTS_DIR)/eco_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $file]]
close $file

# Report
set edited [changes $base]
foreach kind {added removed resized moved} {
  note "cells $kind: [llength [dict get $edited $kind]]"
  foreach name [lsort [dict get $edited $kind]] {
    set line "  $name"
    if {[dict exists $base $name]} {
      append line " [lindex [dict get $base $name] 0]"
    }
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      append line " -> [[$inst getMaster] getName] at [$inst getLocation]"
    }
    note $line
  }
}
note "nets rerouted: [llength [lsort -unique $rerouted]]"
note "router violations: $violations"
note "design rule check: $markers"
note "antenna violations: $antennas after $rounds repairs"
note "layout time: [expr {[clock seconds] - $start}] s"
close $report

write_db $::env(RESULTS_DIR)/5_route.odb
