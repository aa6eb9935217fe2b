# Before the clock tree: clock wires priced as M5, SRAM clock pins taken off the clock net
#
# The platform prices clock wires at 51 ohm/um, where the tree's trunks run on M5 at 19, so the
# tree came out with far more buffers and latency than it needs.
set_wire_rc -clock -layer M5

# The tree is built of the SLVT buffers of CTS_BUF_LIST, with which it stays within its latency
# budget where LVT buffers came 10 to 20 ps over. The stock step bars DONT_USE_CELLS again just
# before it builds the tree, so that list drops its SLVT entry for this step alone. The step after
# the tree bars SLVT again before its repair.
set ::env(DONT_USE_CELLS) [lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) *_SL]

# The tree builder gives macros a tree of their own, balanced apart from the registers, which
# clocks the SRAMs well ahead of the registers that feed them and costs hundreds of hold buffers.
# Their clock pins leave the net here, and the step after the tree hangs them on register leaves.
set ::sram_clock_pins {}
foreach master $::env(SRAM_MASTERS) {
  set srams [get_cells -quiet -filter "ref_name == $master" *]
  foreach pin [get_pins -quiet -of_objects $srams -filter is_clock] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm getNet] eq "NULL"} continue
    lappend ::sram_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
utl::info FLW 931 "Took [llength $::sram_clock_pins] SRAM clock pins off the clock net."
