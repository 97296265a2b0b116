# Layout hooks

# Walk the timing graph forward from pins, ports or nets
proc layout_fanout {from args} {
  get_fanout -from $from {*}$args
}

# Bound the tree's slew at the registers and its skew, and build it of
# buffers alone
proc layout_tree_options {} {
  return [list -max_slew $::clock_slew_target -max_skew $::clock_skew_limit -no_inverters]
}

# Take instances as leaves of the register tree
proc layout_tree_leaves {instances} {
  set_cts_config -leaf_gates $instances
}

# Mend only the misses that the global routes bring
set layout_route_setup_options {-few_cells}
set layout_route_hold_options {-hold_missed_only}

# Mend setup behind the tree by sizing alone, then a few cells at a time
set layout_tree_setup_passes {{-sequence {size swap vt_swap}} {-few_cells}}

# Give the slack beyond the target back for area and power in later repairs
proc layout_spend_slack {} {
  set_opt_config -spend_slack 1
}

# Count the router's markers on a routed design without routing
proc layout_route_check {marker_file} {
  detailed_route -check_only -output_drc $marker_file -verbose 1
}

# Have the estimates foretell extraction from the kit's rules. A later
# set_wire_rc or set_layer_rc returns them to plain layer values.
proc layout_estimate_rules {rules_file} {
  set_extraction_rules_file $rules_file
}

# Repair the routed design on extracted wires, route the changed nets again
# and extract once more, keeping only rounds that gain
proc layout_routed_repair {rules_file hold_margin route_options} {
  repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $rules_file] \
    -route_args $route_options
}

# Mend the markers that the router left on a routed design
proc layout_route_finish {} {
  return [finish_route]
}

# Time the inputs of a gate one by one, as the sign-off timer does, where a
# stage asks for its model: the engine's timing views, which the chip reads
# with such a timer
proc layout_signoff_timer {} {
  set_joint_inputs 0
}
