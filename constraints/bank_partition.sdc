# Bank partition constraints, in ps and fF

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

# The SRAM macro has a typical view only, so it carries twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Boundary delays, counted from the edge at this partition's clock pin. The plan puts the top's
# leaves 260 ps after that pin, balanced to ours.
#
# Inputs come from the top's broadcast register: 260 ps of clock, about 60 ps of clock-to-output
# and about 300 ps of wire across the spine give 620 ps.
#
# At the earliest, the top's tree clocks its broadcast registers at the same depth as our own
# leaves, because it delays the top's leaves to meet the latency of our timing view. Flat timing
# of the routed block at the fast corner (run 17) has the earliest broadcast register at 234.6 ps
# from the block's clock pin and our latest register leaf at 234.1 ps, and data reaches our pins
# 35.7 ps of clock-to-output and at least 12 ps of wire later. A fixed delay from our clock pin
# cannot follow that at both corners: the tree takes about 140 ps at the fast corner and 210 ps
# at the slow one, so a figure safe at the fast corner bought about 1,600 hold buffers for the
# slow one. The minimum delay therefore counts from the clock at one of our own register leaves
# on the ungated tree, and is 20 ps, a little over half the fast clock-to-output.
#
# Outputs feed the top's merge logic, about 200 ps of wire and 200 ps of logic, then a register
# with its setup time and 30 ps of uncertainty, which is 450 ps. That register is clocked as late
# as our own launch registers, but we give the 260 ps of its clock to the top's spine, which runs
# short of tracks before cells, and keep our outputs straight from registers at the pin edge.
# The shortest merge path is longer than the hold time, so outputs need no minimum delay.
set inputs [get_ports {pass_* rst_n scan_en scan_in*}]
set outputs [get_ports {rsp_* scan_out*}]

# Pass and result interfaces
# rst_n comes from the top's second reset stage and scan_en from the top's scan enable tree,
# both over the spine like a pass bit. scan_in and scan_out join a neighbour's chain through the
# top, so they take the same delays; in shift mode the 10 ns clock leaves their setup far slack.
set_input_delay -max 620 -clock clk $inputs
if {[info exists ::synthesis]} {
  # Synthesis has no clock tree to count from, so it keeps a fixed figure from our clock pin.
  set_input_delay -min 200 -clock clk $inputs
} else {
  set reference_leaf [get_pins {g_bank[0].u_bank.leader_q[0]$_DFF_P_/CLK}]
  set_input_delay -min 20 -clock clk -reference_pin $reference_leaf $inputs
}
set_output_delay -max 450 -clock clk $outputs
set_output_delay -min 0 -clock clk $outputs
