# ----------------------------------------------------------------------
# common.tcl
# Libraries, corners and stage hand-over
# ----------------------------------------------------------------------

set block_name $::env(FLOW_BLOCK)
set build_dir  $::env(FLOW_BUILD)
set platform   $::env(FLOW_PLATFORM_DIR)

# The configuration's own scripts: the block's, or a derivative's
if {[info exists ::env(FLOW_CONFIG)] && $::env(FLOW_CONFIG) ne ""} {
    set config_dir [file join [file dirname [info script]] $::env(FLOW_CONFIG)]
} else {
    set config_dir [file join [file dirname [info script]] $block_name]
}

set_thread_count $::env(FLOW_THREADS)

# ----------------------------------------------------------------------
# Tool extensions
# ----------------------------------------------------------------------

# The stages use OpenROAD's commands. Options that only some tools take
# come from these procs, which the tool's own hook may redefine.
proc placement_timing_options {} {
    return {}
}

proc clock_tree_limit_options {max_slew max_skew} {
    return {}
}

# Copies of the integrated clock gates by region, made by the tree
# builder where it can prove them. OpenROAD's builder makes none.
proc clock_gate_copy_options {} {
    error "clock: the tree builder of this tool copies no clock gates"
}

# Estimates that follow the extraction rules, where the tool can
proc calibrate_wire_estimates {rules} {
}

# The last repair, on wires extracted from the detailed routes. OpenROAD
# itself only extracts here.
proc repair_on_extraction {rules setup_margin hold_margin} {
    extract_parasitics -ext_model_file $rules
}

proc repair_hold_on_extraction {rules hold_margin} {
    extract_parasitics -ext_model_file $rules
}

if {[info exists ::env(FLOW_LAYOUT_HOOK)] && $::env(FLOW_LAYOUT_HOOK) ne ""} {
    source $::env(FLOW_LAYOUT_HOOK)
}

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# Setup is closed at the slow corner and hold at both. The SRAMs have a
# typical view only, which serves every corner under its own derate.
proc read_libraries {} {
    read_lef $::env(FLOW_TECH_LEF)
    read_lef $::env(FLOW_CELL_LEF)
    foreach lef $::env(FLOW_MACRO_LEF) {
        read_lef $lef
    }

    define_corners slow fast
    read_liberty -corner slow $::env(FLOW_SLOW_LIBERTY)
    read_liberty -corner fast $::env(FLOW_FAST_LIBERTY)
    foreach liberty $::env(FLOW_MACRO_LIBERTY) {
        read_liberty -corner slow $liberty
        read_liberty -corner fast $liberty
    }
}

# ----------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------

# The kit's extraction rules and the via resistances of the sign-off
# timer, so that the flow's estimates, its last repair and its final
# timing see the wires as sign-off does
proc extraction_rules {rc} {
    return $::env(FLOW_RCX_DIR)/rules.openrcx.sky130A.$rc.calibre
}

proc set_via_resistance {} {
    foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
}

# The per-layer values of the wire estimates: the platform's, or those of
# an updated kit
proc wire_values_file {} {
    if {[info exists ::env(FLOW_SET_RC)] && $::env(FLOW_SET_RC) ne ""} {
        return $::env(FLOW_SET_RC)
    }
    return $::platform/setRC.tcl
}

proc read_wire_values {} {
    source [wire_values_file]
    set_via_resistance
    calibrate_wire_estimates [extraction_rules max]
    set_dont_use $::env(FLOW_DONT_USE)
}

# Routing layers need the tracks, so they follow the floorplan
proc set_layers {} {
    set_routing_layers -signal $::env(FLOW_MIN_ROUTING_LAYER)-$::env(FLOW_MAX_ROUTING_LAYER) \
        -clock $::env(FLOW_MIN_CLOCK_LAYER)-$::env(FLOW_MAX_ROUTING_LAYER)
}

# ----------------------------------------------------------------------
# Stage hand-over
# ----------------------------------------------------------------------

proc stage_dir {stage} {
    set dir $::build_dir/$stage
    file mkdir $dir
    return $dir
}

proc load_stage {stage} {
    read_libraries
    read_db $::build_dir/$stage/$::block_name.odb
    read_sdc $::env(FLOW_SDC)
    read_wire_values
    set_layers
}

# The database is written last, because make takes it as the sign that
# the stage has finished.
proc save_stage {stage args} {
    set dir [stage_dir $stage]
    if {"def" in $args} {
        write_def $dir/$::block_name.def
    }
    if {"verilog" in $args} {
        write_verilog $dir/$::block_name.v
    }
    write_db $dir/$::block_name.odb
}

# ----------------------------------------------------------------------
# Design rules on constant nets
# ----------------------------------------------------------------------

# Case analysis holds the scan enable and test mode constant in each mode,
# and the timer then gives their nets no slew. Sign-off still judges those
# nets, so design rules are repaired and reported with the ports free.
proc free_constant_ports {} {
    unset_case_analysis [get_ports $::constant_ports]
}

proc restore_constraints {} {
    read_sdc $::env(FLOW_SDC)
}

proc repair_design_rules {} {
    free_constant_ports
    repair_design
    restore_constraints
}
