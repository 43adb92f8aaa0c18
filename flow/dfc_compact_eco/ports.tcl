# ----------------------------------------------------------------------
# ports.tcl
# Worst slack of every signal port of a final database
# ----------------------------------------------------------------------

source [file dirname [info script]]/../common.tcl

# The same session for the base and the ECO: the database and both
# extractions first, then the constraints, whose port delays follow the
# mean clock arrival on those parasitics
set database $::env(ECO_PORTS_DIR)
read_libraries
read_db $database/$block_name.odb
read_spef -corner slow $database/$block_name.spef
read_spef -corner fast $database/${block_name}_min.spef
read_wire_values
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Setup at the slow corner and hold at the fast one, from each input and
# to each output
set sides {}
foreach port [all_inputs -no_clocks] {
    dict set sides [get_name $port] -from
}
foreach port [all_outputs] {
    dict set sides [get_name $port] -to
}

set handle [open $::env(ECO_PORTS_REPORT) w]
puts $handle [format "%-28s %10s %10s" "# port" "setup_ns" "hold_ns"]
foreach port [lsort -dictionary [dict keys $sides]] {
    set slacks {}
    foreach {delay corner} {max slow min fast} {
        set ends [find_timing_paths [dict get $sides $port] [get_ports $port] \
            -path_delay $delay -corner $corner -group_path_count 1]
        if {[llength $ends] == 0} {
            lappend slacks -
        } else {
            lappend slacks [format %.3f [get_property [lindex $ends 0] slack]]
        }
    }
    puts $handle [format "%-28s %10s %10s" $port {*}$slacks]
}
close $handle
