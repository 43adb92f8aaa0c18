# ----------------------------------------------------------------------
# finish.tcl
# Fill, final database and extracted timing
# ----------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/$block_name/setup.tcl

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

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $dir/$block_name.spef
read_spef $dir/$block_name.spef
report_stage final
report_clock_balance final
write_sdc $dir/$block_name.sdc
