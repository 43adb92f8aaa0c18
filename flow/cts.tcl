# ----------------------------------------------------------------------
# cts.tcl
# Clock trees and timing repair at both corners
# ----------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/$block_name/setup.tcl

load_stage place
set_placement_padding -masters $tie_cell -left 1 -right 1

# ----------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------

# Both trees start at their ports on the south edge. The SRAM clock pins
# are sinks of the same trees as the registers that launch into them and
# capture from them, so that both sides see one balanced latency.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    {*}[clock_tree_limit_options $clock_max_slew $clock_max_skew]
repair_clock_nets
detailed_placement

# Port delays count from the mean latency of the registers, which only the
# built tree gives, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# ----------------------------------------------------------------------
# Design rules and timing
# ----------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup -hold -skip_pin_swap \
    -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement

# ----------------------------------------------------------------------
# Reports and hand-over
# ----------------------------------------------------------------------

estimate_parasitics -placement
report_stage cts
report_clock_balance cts
save_stage cts def
