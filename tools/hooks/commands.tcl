# The kit's extraction rules, which the tool also reads for its estimates of
# wires on global routes.
proc load_extraction_rules {rules} {
  set_extraction_rules_file $rules
}

# Wires extracted from the routed layout with the rules loaded above, and
# loaded into timing at every corner that the session has.
proc extract_wires {} {
  extract_parasitics -for_timing
}

# The router's own check of a routed layout, with its markers written to
# REPORT.
proc check_routes {report} {
  detailed_route -check_only -output_drc $report
}

# Mends the markers that detailed routing left and opens rings of wire;
# returns the number of markers left.
proc mend_routes {} {
  return [finish_route]
}

# Opens, dead ends, rings and joints by metal alone; returns the fault count.
proc wiring_faults {} {
  return [check_wiring]
}

# Timing and limits repaired on extracted wires, the changed nets routed and
# extracted again, with the router's markers written to REPORT. Hold repair
# spends no setup slack below SETUP_MARGIN.
proc repair_routed {hold_margin setup_margin report} {
  repair_routed_timing -hold_margin $hold_margin -hold_args [list -setup_margin $setup_margin] \
    -route_args [list -output_drc $report]
}

# NETS on the layers LAYERS (min-max), each as long as the longest of them
# less at most SLACK microns, which the routers and repairs keep to.
proc route_matched {nets layers slack} {
  set_net_routing -layers $layers -match_length $slack $nets
}

# Hold repair with the kit's delay cells at the ends that miss MARGIN alone:
# by default the repair also pads ends that meet the margin narrowly. Spends
# no setup slack below SETUP_MARGIN.
proc repair_missed_hold {margin setup_margin} {
  unset_dont_use $::kit_hold_cells
  repair_timing -hold -hold_margin $margin -setup_margin $setup_margin -max_buffer_percent 40 -hold_missed_only
  set_dont_use $::kit_hold_cells
}

# As repair_routed, with hold padded only at the ends that miss HOLD_MARGIN.
proc repair_routed_missed {hold_margin setup_margin report} {
  repair_routed_timing -hold_margin $hold_margin -hold_args [list -setup_margin $setup_margin -hold_missed_only] \
    -route_args [list -output_drc $report]
}

# Placement and repairs price the power of the workload whose ports VCD holds,
# under SCOPE, as the tool simulates it on the netlist, glitches included.
# The setting ends with the session, so every stage gives it again.
proc price_workload {vcd scope} {
  set_power_test -input_vcd $vcd -scope $scope
}
