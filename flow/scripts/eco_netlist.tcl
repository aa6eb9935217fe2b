# Netlist of a routed database for the ECO step, without physical-only cells
read_db $::env(NETLIST_DB)

# Fill, tap, decap and end cells have no logic: masters of a physical class, or without signal pins
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
    }
    set type [$master getType]
    if {!$signal || [string match ENDCAP* $type]
        || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL CORE_FEEDTHROUGH COVER RING}} {
      lappend physical [$master getName]
    }
  }
}
puts "Physical-only masters left out: [llength $physical]"

write_verilog -remove_cells $physical $::env(NETLIST_FILE)
