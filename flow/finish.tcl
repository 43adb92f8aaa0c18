# ----------------------------------------------------------------------
# finish.tcl
# Fill, final database and extracted timing
# ----------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/report.tcl
source $config_dir/setup.tcl

load_stage route
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set dir [stage_dir final]

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement

# The database and DEF are written ahead of extraction
save_stage final def verilog

# ----------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------

# Each corner on its own rules, as at sign-off
extract_parasitics -ext_model_file [extraction_rules min]
write_spef $dir/${block_name}_min.spef
extract_parasitics -ext_model_file [extraction_rules max]
write_spef $dir/$block_name.spef
read_spef -corner slow $dir/$block_name.spef
read_spef -corner fast $dir/${block_name}_min.spef
report_stage final
report_clock_balance final
write_sdc $dir/$block_name.sdc
