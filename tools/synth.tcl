# ----------------------------------------------------------------------
# synth.tcl
# Synthesis of a block to a flat netlist
# ----------------------------------------------------------------------

# Inputs come from the environment, set by tools.mk
set top        $::env(SYNTH_TOP)
set out_dir    $::env(SYNTH_OUT)
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# The first Liberty file sets the units, so the macros' views come last
foreach liberty $::env(SYNTH_LIBERTY) {
    read_liberty $liberty
}
read_lef -tech $::env(SYNTH_TECH_LEF)

set_dont_use $::env(SYNTH_DONT_USE)

# ----------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------

# Registers keep their source names and polarity for the sign-off
# register check and for equivalence checking.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The units stay apart so that every cell carries its unit's name, which
# the floorplan sizes its bands by.
set_keep_hierarchy {*}$::env(SYNTH_KEEP)

# ----------------------------------------------------------------------
# Read and link
# ----------------------------------------------------------------------

set parameters {}
foreach assignment $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $assignment
}
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_SOURCES)
link_design $top

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# ----------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------

synthesize -stages $out_dir/stages
write_netlist -flat -paths $out_dir/$top.v

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

report_design_area > $out_dir/area.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_worst_slack -max > $out_dir/timing.rpt
report_tns -max >> $out_dir/timing.rpt
report_checks -path_count 10 -group_path_count 10 >> $out_dir/timing.rpt
report_design_area
