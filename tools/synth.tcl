# Synthesis of one level with gatesyn
#
# Run from make as: gatesyn tools/synth.tcl
# The make include passes the design through the environment: SYNTH_TOP, SYNTH_SOURCES,
# SYNTH_LIBS (slow corner, macros last), SYNTH_BLACKBOXES, SYNTH_SDC, SYNTH_SDC_DIR,
# SYNTH_DONT_USE, SYNTH_THREADS and SYNTH_OUT, the folder that receives the netlist and reports.

set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# Libraries
# The first file sets the units (ps, fF), so the standard cells come ahead of the macros.
read_liberty {*}$::env(SYNTH_LIBS)
set_dont_use $::env(SYNTH_DONT_USE)

# Registers
# Keep every register of the text under its own name and polarity, so that the sign-off check on
# the netlist, the scan swap by master name and the equivalence check all find them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

# Design
# Hardened blocks below this level stay instances, timed by their own views.
set boxes {}
foreach module [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}] {
  lappend boxes -blackbox $module
}
read_rtl -top $::env(SYNTH_TOP) {*}$boxes {*}$::env(SYNTH_SOURCES)
# Constraints that count from a built clock tree give synthesis a figure of its own
set ::synthesis 1
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -effort high -stages $out/stages

# Results
write_netlist $out/$::env(SYNTH_TOP).v
report_cell_usage > $out/cells.rpt
report_results > $out/results.rpt
report_checks -path_count 20 -group_path_count 5 > $out/paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
