# Cells and their connections in a saved layout or a netlist, for scripts/cell_records.py
#
# The first line names the netlist or database. Every instance gives a line
# "cell NAME MASTER TYPE", with the LEF class of its master (BLOCK, CORE, CORE_WELLTAP,
# CORE_ANTENNACELL and so on). Every signal net with one driving cell gives a line
# "net DRIVER LOAD..." with the cells it feeds, ports left out.

if {[info exists ::env(RECORD_NETLIST)]} {
  set source $::env(RECORD_NETLIST)
  foreach lef $::env(RECORD_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(RECORD_NETLIST)
  link_design $::env(RECORD_TOP)
} else {
  set source $::env(RECORD_DB)
  read_db $source
}
set block [ord::get_db_block]
set output [open $::env(RECORD_FILE) w]
puts $output "source $source"

# Cells
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts $output "cell [$inst getName] [$master getName] [$master getType]"
}

# Connections
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [[$iterm getInst] getName]
    } elseif {[$iterm isInputSignal]} {
      lappend loads [[$iterm getInst] getName]
    }
  }
  if {[llength $drivers] == 1 && [llength $loads] > 0} {
    puts $output "net [lindex $drivers 0] [join $loads { }]"
  }
}

close $output
