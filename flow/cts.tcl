# ----------------------------------------------------------------------
# cts.tcl
# Clock trees and timing repair at both corners
# ----------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/report.tcl
source $config_dir/setup.tcl

load_stage place
set_placement_padding -masters $tie_cell -left 1 -right 1
file delete [stage_dir cts]/cells.tsv

# ----------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------

estimate_parasitics -placement
source $::env(FLOW_CLOCK_SCRIPT)

# Where the configuration asks for it, clock nets longer than a buffer's
# reach get buffers, because the builder aims its slew at the register
# clock pins only
if {[info exists clock_net_repair] && $clock_net_repair} {
    repair_clock_nets
}
detailed_placement
record_cells cts clock_tree

# Port delays count from the mean latency of the registers, which only the
# built tree gives, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# ----------------------------------------------------------------------
# Design rules and timing
# ----------------------------------------------------------------------

estimate_parasitics -placement
repair_design_rules
record_cells cts design_rules
repair_timing -setup -hold -skip_pin_swap \
    -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement
record_cells cts setup_and_hold

# ----------------------------------------------------------------------
# Reports and hand-over
# ----------------------------------------------------------------------

estimate_parasitics -placement
report_stage cts
report_clock_balance cts
save_stage cts def
