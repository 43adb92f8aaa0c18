# ----------------------------------------------------------------------
# layout.tcl
# Place-and-route options beyond OpenROAD's commands
# ----------------------------------------------------------------------

# Timing-driven placement times the ports against the latency of the
# clock tree still to be built.
proc placement_timing_options {} {
    return {-virtual_cts}
}

# The tree builder spends skew on data paths unless a limit bounds it,
# and aims its slew at the register clock pins.
proc clock_tree_limit_options {max_slew max_skew} {
    list -max_slew $max_slew -max_skew $max_skew
}

# Estimates follow the extraction rules that are read here, not only
# the platform's per-layer values.
proc calibrate_wire_estimates {rules} {
    set_extraction_rules_file $rules
}

# Repair on extracted wires, which routes and extracts again and takes
# back a round that does not pay. Nets of ports under case analysis are
# repaired too, as at the earlier stages.
proc repair_on_extraction {rules setup_margin hold_margin} {
    repair_routed_timing -extract_args [list -ext_model_file $rules] \
        -setup_margin $setup_margin -hold_margin $hold_margin \
        -design_args {-case_ports} \
        -route_args [list -bottom_routing_layer $::env(FLOW_MIN_ROUTING_LAYER) \
            -top_routing_layer $::env(FLOW_MAX_ROUTING_LAYER)]
}
