# Pictures of a routed level from its DEF: IMAGE_VIEW is routed, units or congestion

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Units: highlight group of each cell
# IMAGE_UNITS lists each cell with its unit. IMAGE_GROUPS holds up to eight groups, one a
# highlight colour, each a legend text and the unit patterns it takes.
if {$::env(IMAGE_VIEW) eq "units"} {
  set groups $::env(IMAGE_GROUPS)
  set highlights {}
  set input [open $::env(IMAGE_UNITS)]
  while {[gets $input line] >= 0} {
    lassign [split $line] name unit
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    if {![info exists group_of($unit)]} {
      set group_of($unit) -1
      for {set index [expr {[llength $groups] - 1}]} {$index >= 0} {incr index -1} {
        foreach pattern [lrange [lindex $groups $index] 1 end] {
          if {[string match $pattern $unit]} { set group_of($unit) $index }
        }
      }
    }
    if {$group_of($unit) < 0} continue
    lappend highlights $name $group_of($unit)
  }
  close $input
}

# Congestion: the gcell usage of the global route, as the router left it in its database
# Gcells under a macro or partition are left empty: their tracks are blocked, and the router
# counts a blocked track as used, so they would read full.
if {$::env(IMAGE_VIEW) eq "congestion"} {
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set blocked {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x_first [lsearch -sorted -integer -bisect $grid_x [$box xMin]]
    set x_last [lsearch -sorted -integer -bisect $grid_x [expr {[$box xMax] - 1}]]
    set y_first [lsearch -sorted -integer -bisect $grid_y [$box yMin]]
    set y_last [lsearch -sorted -integer -bisect $grid_y [expr {[$box yMax] - 1}]]
    for {set y $y_first} {$y <= $y_last} {incr y} {
      for {set x $x_first} {$x <= $x_last} {incr x} {
        dict set blocked $x,$y 1
      }
    }
  }
  set tech [ord::get_db_tech]
  set loaded 0
  set input [open $::env(IMAGE_GCELLS)]
  while {[gets $input line] >= 0} {
    if {[string match "#*" $line]} continue
    if {[lindex $line 0] eq "layer"} {
      set layer [$tech findLayer [lindex $line 1]]
      set y 0
      continue
    }
    if {[llength $line] != 2 * [llength $grid_x] || $y >= [llength $grid_y]} {
      utl::error FLW 963 "Gcell row $y of $::env(IMAGE_GCELLS) does not fit the grid of the DEF."
    }
    set x 0
    foreach {capacity usage} $line {
      if {$capacity > 0 && ![dict exists $blocked $x,$y]} {
        $grid setCapacity $layer $x $y $capacity
        $grid setUsage $layer $x $y $usage
        incr loaded
      }
      incr x
    }
    incr y
  }
  close $input
  if {$loaded == 0} {
    utl::error FLW 962 "No gcell usage outside the macros in $::env(IMAGE_GCELLS)."
  }
}

gui::show {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Instances/Physical/Fill cell" visible false

  switch $::env(IMAGE_VIEW) {
    units {
      # Wires and the cells' own shapes would cover the highlights at this scale.
      gui::set_display_controls "Layers/*" visible false
      foreach {name index} $highlights {
        gui::highlight_inst $name $index
      }

      # Legend east of the die, in the GUI's eight highlight colours
      set die [$block getDieArea]
      set east [expr {[$die xMax] / double($dbu)}]
      set north [expr {[$die yMax] / double($dbu)}]
      set colours {#00ea00 #ebeb00 #00f1f1 #e900e9 #ff0000 #008000 #800080 #0000eb}
      foreach group $groups colour [lrange $colours 0 [expr {[llength $groups] - 1}]] {
        set north [expr {$north - 16}]
        add_label -position [list [expr {$east + 8}] $north] -anchor "left center" -color $colour -size 12 \
          [lindex $group 0]
      }
      set area [list 0 0 [expr {$east + 140}] [expr {[$die yMax] / double($dbu)}]]
    }
    congestion {
      gui::set_display_controls "Nets/*" visible false
      gui::set_display_controls "Layers/*" visible false
      gui::set_display_controls "Heat Maps/Routing Congestion" visible true
      # The GUI warns here that the map holds no data yet: it fills when it is first drawn.
      gui::set_heatmap Routing ShowLegend 1
    }
  }

  gui::fit
  if {[info exists area]} {
    save_image -width $::env(IMAGE_WIDTH) -area $area $::env(IMAGE_FILE)
  } else {
    save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
  }
} false
