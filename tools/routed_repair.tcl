# Repair of the routed top, before fillers (the fill step's PRE_FILLCELL_TCL)
#
# Routed wires on some long nets in the spine came out longer than the repairs at global route
# estimated, and the loads at their far ends broke the slew limit at the slow corner. This step
# extracts the routed wires and lets the router's routed-timing repair mend every pin that lies
# within ROUTED_REPAIR_SLEW_MARGIN percent of its limit, by resizing and buffering, with an
# incremental detailed route and a new extraction after each round. A round that makes timing
# worse is taken back by the repair itself. The moving of nets to faster layers is left out.
#
# Routing also took hold slack from input ports to the port registers behind clock gates: after
# the top's M6 to M7 cuts were changed, the flow read +1.7 ps after routing against +10.1 ps at
# global route, and sign-off read -1.5 ps at FF (run 16). The repair therefore pads hold to
# ROUTED_REPAIR_HOLD_MARGIN ps, which covers the 3 ps by which sign-off read
# that path below the flow. Only ends under that margin are padded: without -hold_missed_only the
# repair also padded every end that it judged narrow for coupling and variation, 4,380 buffers
# and 7,676 resized cells for 10 ends under the margin.

set margin $::env(ROUTED_REPAIR_SLEW_MARGIN)
set extraction [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
repair_routed_timing -rounds 2 -skip_layers -extract_args $extraction \
  -design_args [list -slew_margin $margin] -hold_margin $::env(ROUTED_REPAIR_HOLD_MARGIN) \
  -hold_args [list -hold_missed_only]

set faults [check_wiring]
if {$faults > 0} {
  utl::error FLW 951 "Routed repair left $faults wiring faults."
}

# The router's markers after the repair, in the same format as the detailed route's report
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/5_3_repair_drc.rpt

# The rest of the step and its reports read extracted wires, not the repair's working values.
extract_parasitics {*}$extraction
report_check_types -max_slew -max_capacitance -violators
