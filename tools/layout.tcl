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

# The tree builder copies integrated clock gates by region only where
# its equivalence check proves the copies.
proc clock_gate_copy_options {} {
    list -clone_clock_gates
}

# Estimates follow the extraction rules that are read here, not only
# the platform's per-layer values.
proc calibrate_wire_estimates {rules} {
    set_extraction_rules_file $rules
}

# Repair on extracted wires, which routes and extracts again and takes
# back a round that does not pay. Nets of ports under case analysis are
# repaired too, as at the earlier stages.
# An empty hold margin leaves hold to a later pass.
proc repair_on_extraction {rules setup_margin hold_margin} {
    if {$hold_margin eq ""} {
        set hold {-skip_hold}
    } else {
        set hold [list -hold_margin $hold_margin]
    }
    repair_routed_timing -extract_args [list -ext_model_file $rules] \
        -setup_margin $setup_margin {*}$hold \
        -design_args {-case_ports} \
        -route_args [list -bottom_routing_layer $::env(FLOW_MIN_ROUTING_LAYER) \
            -top_routing_layer $::env(FLOW_MAX_ROUTING_LAYER)]
}

# Hold alone, on the fast corner's own extraction. Setup, which looks
# better on the smaller capacitance, and the design rules, repaired on the
# slow corner's extraction, are left as they are.
proc repair_hold_on_extraction {rules hold_margin} {
    repair_routed_timing -extract_args [list -ext_model_file $rules] \
        -hold_margin $hold_margin -skip_design \
        -route_args [list -bottom_routing_layer $::env(FLOW_MIN_ROUTING_LAYER) \
            -top_routing_layer $::env(FLOW_MAX_ROUTING_LAYER)]
}
