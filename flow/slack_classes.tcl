# ----------------------------------------------------------------------
# slack_classes.tcl
# Worst setup slack of every endpoint at the slow corner, with its
# startpoint, for the report by unit and path class
# ----------------------------------------------------------------------

# SLACK_STAGE names the layout:
#   unsized  the placement before its timing repair: the place stage's
#            steps from the floorplan up to its repair_timing, replayed
#   place    the saved placement, ideal clocks, estimated wires
#   cts      the saved clock-tree stage, propagated clocks, estimated wires
#   final    the final layout on the flow's extraction at the max rules
# SLACK_TABLE is written as endpoint, startpoint, slack (ns) per line for
# every endpoint under SLACK_MAX ns.
source [file dirname [info script]]/common.tcl
source $config_dir/setup.tcl

set stage $::env(SLACK_STAGE)
set limit [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 2.0}]

switch -- $stage {
    unsized {
        load_stage floorplan
        set_placement_padding -masters $tie_cell -left 1 -right 1
        global_placement -density $place_density
        source [file dirname [info script]]/scan_stitch.tcl
        buffer_ports -inputs -outputs
        global_placement -timing_driven {*}[placement_timing_options] -incremental -density $place_density
        foreach region [[ord::get_db_block] getRegions] {
            foreach group [$region getGroups] {
                odb::dbGroup_destroy $group
            }
            odb::dbRegion_destroy $region
        }
        estimate_parasitics -placement
        repair_design_rules
        detailed_placement
        estimate_parasitics -placement
    }
    place {
        load_stage place
        estimate_parasitics -placement
    }
    cts {
        load_stage cts
        set ::clock_tree_built 1
        read_sdc $::env(FLOW_SDC)
        estimate_parasitics -placement
    }
    final {
        load_stage final
        set ::clock_tree_built 1
        read_sdc $::env(FLOW_SDC)
        read_spef -corner slow $::build_dir/final/$::block_name.spef
        read_spef -corner fast $::build_dir/final/${::block_name}_min.spef
    }
    default {
        error "slack_classes: SLACK_STAGE is '$stage', not unsized, place, cts or final"
    }
}

set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $limit]
set handle [open $::env(SLACK_TABLE) w]
puts $handle "# stage $stage, slow corner, endpoints with setup slack under $limit ns"
foreach path $paths {
    set end   [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    puts $handle [format "%s\t%s\t%.3f" [string map {\\ ""} $end] [string map {\\ ""} $start] [get_property $path slack]]
}
close $handle
puts "slack_classes: [llength $paths] endpoints under $limit ns written to $::env(SLACK_TABLE)"
