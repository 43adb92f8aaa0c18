# ----------------------------------------------------------------------
# place.tcl
# Placement, scan stitching and placement repair
# ----------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/report.tcl
source $config_dir/setup.tcl

load_stage floorplan
set_placement_padding -masters $tie_cell -left 1 -right 1
file delete [stage_dir place]/cells.tsv
record_cells place netlist

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

# A first placement, by wire length alone, gives the locations that the
# chains are ordered by.
global_placement -density $place_density
source [file dirname [info script]]/scan_stitch.tcl

# ----------------------------------------------------------------------
# Port buffers and timing-driven placement
# ----------------------------------------------------------------------

buffer_ports -inputs -outputs
record_cells place port_buffers
global_placement -timing_driven {*}[placement_timing_options] -incremental -density $place_density
record_cells place timing_driven_placement

# Spare cells, where the configuration plans them, join after global
# placement and ahead of every repair
if {[info exists spare_mix]} {
    source [file dirname [info script]]/spares.tcl
    record_cells place spares
}

# The unit regions only steer global placement. New cells join no region
# and could not enter one, so repair buffers and the clock tree would have
# to drive the region's cells from outside it.
foreach region [[ord::get_db_block] getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

estimate_parasitics -placement
repair_design_rules
detailed_placement
record_cells place design_rules

# Paths that cross the die, such as the egress credit from the feature
# unit, miss by wire alone. Sizing them here lets the clock tree start
# from a met design. The logic itself stays as synthesized, so that the
# placed netlist remains easy to prove against the RTL.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement
record_cells place setup

# ----------------------------------------------------------------------
# Reports and hand-over
# ----------------------------------------------------------------------

estimate_parasitics -placement
report_stage place
save_stage place def verilog

# Congestion estimate for the record, after the database is saved
global_route -allow_congestion -verbose -congestion_report_file [stage_dir place]/congestion.rpt
