# Appledore-LSU top constraints, in ps and fF

# Mode
# Sign-off names the mode (func or shift). Synthesis and layout read this file without one and get
# the functional clock with scan_en left free, so that repair sees shift paths as well.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# Clock
if {$mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
} else {
  create_clock -name clk -period 952 [get_ports clk]
}
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable
if {$mode eq "flow"} {
  # scan_en only changes while the clock runs at the 10 ns shift rate, so its paths get ten
  # functional periods for setup, and hold stays on the launching edge.
  set_multicycle_path 10 -setup -from [get_ports scan_en]
  set_multicycle_path 9 -hold -from [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Shift mode holds scan_en high, so only the chains and the gated clocks held open are timed.
  set_case_analysis 1 [get_ports scan_en]
} elseif {$mode eq "func"} {
  # Functional mode holds scan_en low, so the scan inputs of the flops and clock gates are idle.
  set_case_analysis 0 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The pending table's register file has a typical view only, so it carries twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# The outputs run on into the register file and the L1, so their slew at the pin is held to what
# a cell input may see. Without it the router left 140 um wires from the output buffers to the
# south edge with 550 ps of slew.
set_max_transition 150 [all_outputs]

# Port budgets
# Budgets count from the mean clock arrival at the port registers, and apply to an interface's
# signals in both directions.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

proc interface_ports {pattern direction} {
  get_ports -quiet -filter "direction == $direction" $pattern
}

# Request interface
set_input_delay {*}$outside -max 430 [interface_ports req_* input]
set_input_delay {*}$outside -min 0 [interface_ports req_* input]
set_output_delay {*}$outside -max 430 [interface_ports req_* output]
set_output_delay {*}$outside -min 0 [interface_ports req_* output]

# L1 line response
set_input_delay {*}$outside -max 380 [interface_ports l1rsp_* input]
set_input_delay {*}$outside -min 0 [interface_ports l1rsp_* input]
set_output_delay {*}$outside -max 380 [interface_ports l1rsp_* output]
set_output_delay {*}$outside -min 0 [interface_ports l1rsp_* output]

# Writeback, with wb_credit coming back
set_input_delay {*}$outside -max 475 [interface_ports wb_* input]
set_input_delay {*}$outside -min 0 [interface_ports wb_* input]
set_output_delay {*}$outside -max 475 [interface_ports wb_* output]
set_output_delay {*}$outside -min 0 [interface_ports wb_* output]

# L1 line request, with l1req_ready coming back
set_input_delay {*}$outside -max 380 [interface_ports l1req_* input]
set_input_delay {*}$outside -min 0 [interface_ports l1req_* input]
set_output_delay {*}$outside -max 380 [interface_ports l1req_* output]
set_output_delay {*}$outside -min 0 [interface_ports l1req_* output]

# Reset and scan
# These pins have no budget of their own. They sit at the centre of the south edge among the
# request and writeback pins, and the shader core drives and samples them as it does those ports,
# so inputs take the request budget and outputs the writeback budget.
set_input_delay {*}$outside -max 430 [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in*}]
set_output_delay {*}$outside -max 475 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
