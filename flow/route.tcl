# ----------------------------------------------------------------------
# route.tcl
# Global route, repair, antennas and detailed route
# ----------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/report.tcl
source $config_dir/setup.tcl

load_stage cts
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_placement_padding -masters $tie_cell -left 1 -right 1
set dir [stage_dir route]
file delete $dir/cells.tsv

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

set_global_routing_layer_adjustment $::env(FLOW_MIN_ROUTING_LAYER)-$::env(FLOW_MAX_ROUTING_LAYER) $layer_adjustment
global_route -verbose -congestion_report_file $dir/congestion.rpt

# ----------------------------------------------------------------------
# Repair on routed wires
# ----------------------------------------------------------------------

estimate_parasitics -global_routing
repair_design_rules
record_cells route design_rules
repair_timing -setup -hold -skip_pin_swap \
    -setup_margin $setup_margin -hold_margin $hold_margin
record_cells route setup_and_hold

global_route -start_incremental
detailed_placement
global_route -end_incremental

# Diodes on the global routes, with margin below each ratio, because
# every later antenna fix costs another pass of the detailed router
repair_antennas $diode_cell -iterations 5 -ratio_margin $antenna_margin
check_placement
record_cells route antennas

estimate_parasitics -global_routing
report_stage groute

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

detailed_route -bottom_routing_layer $::env(FLOW_MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(FLOW_MAX_ROUTING_LAYER) \
    -output_drc $dir/drc.rpt

# ----------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------

# The last repair sees the wires as the sign-off timer extracts them at
# the slow corner, so the design rules need no margin at earlier stages.
repair_on_extraction [extraction_rules max] $routed_setup_margin {}
record_cells route extracted_repair

# Hold is repaired last, on the fast corner's own extraction
repair_hold_on_extraction [extraction_rules min] $fast_hold_margin
record_cells route extracted_hold
check_antennas -report_file $dir/antenna.rpt

save_stage route def
