# ----------------------------------------------------------------------
# views.tcl
# Hand-off views of the final block, one corner a session
# ----------------------------------------------------------------------

# Each timing view is written in a session that holds only its own
# corner, because with several corners loaded a view can take another
# corner's clock-to-output and hide hold misses at the next level.
source [file dirname [info script]]/common.tcl

set corner  $::env(FLOW_VIEW_CORNER)
set liberty $::env(FLOW_VIEW_LIBERTY)
set dir     [stage_dir views]

read_lef $::env(FLOW_TECH_LEF)
read_lef $::env(FLOW_CELL_LEF)
foreach lef $::env(FLOW_MACRO_LEF) {
    read_lef $lef
}
read_liberty $liberty
foreach macro_liberty $::env(FLOW_MACRO_LIBERTY) {
    read_liberty $macro_liberty
}
read_db $build_dir/final/$block_name.odb

# The view's constraints leave out the input drivers, which the timing
# model would otherwise count into every arc from a port.
set ::clock_tree_built 1
read_sdc $::env(FLOW_VIEW_SDC)
read_spef $build_dir/final/$block_name.spef

write_timing_model -library_name ${block_name}_$corner -cell_name $block_name $dir/${block_name}_$corner.lib
if {$::env(FLOW_VIEW_LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $dir/$block_name.lef
}
