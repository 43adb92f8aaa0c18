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
