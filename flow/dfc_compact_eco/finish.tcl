# ----------------------------------------------------------------------
# finish.tcl
# ECO database, netlist, parasitics and timing
# ----------------------------------------------------------------------

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/../report.tcl
source $config_dir/setup.tcl

read_libraries
read_def $::build_dir/route/$block_name.def
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_wire_values
set_layers
set dir [stage_dir final]

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# Fill stays from the base, so the rows must still be legal as they are
check_placement
check_antennas -report_file $dir/antenna.rpt

# ----------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------

# The database and DEF are written ahead of extraction
save_stage final def verilog

# ----------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------

extract_parasitics -ext_model_file [extraction_rules min]
write_spef $dir/${block_name}_min.spef
extract_parasitics -ext_model_file [extraction_rules max]
write_spef $dir/$block_name.spef
read_spef -corner slow $dir/$block_name.spef
read_spef -corner fast $dir/${block_name}_min.spef
report_stage final
report_clock_balance final
write_sdc $dir/$block_name.sdc

# A spare drives new wire that no repair has seen, so a slew or load over
# its limit stops the ECO here rather than at sign-off
free_constant_ports
with_output_to_variable violations {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
restore_constraints
if {[string match *VIOLATED* $violations]} {
    puts $violations
    error "finish: slew, load or fanout over its limit"
}
