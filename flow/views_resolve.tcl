# ----------------------------------------------------------------------
# views_resolve.tcl
# Port-delay references of a final database
# ----------------------------------------------------------------------

# The mode's SDC is read on the layout with every view corner loaded, so
# the reference register is the one nearest the mean latency at all of
# them and the hand-off SDC of each corner can name the same pin.
source [file dirname [info script]]/common.tcl

read_lef $::env(FLOW_TECH_LEF)
read_lef $::env(FLOW_CELL_LEF)
foreach lef $::env(FLOW_MACRO_LEF) {
    read_lef $lef
}

set corners [dict keys $::env(FLOW_VIEW_LIBERTIES)]
define_corners {*}$corners
dict for {corner liberty} $::env(FLOW_VIEW_LIBERTIES) {
    read_liberty -corner $corner $liberty
    foreach macro_liberty $::env(FLOW_MACRO_LIBERTY) {
        read_liberty -corner $corner $macro_liberty
    }
}
read_db $::env(FLOW_VIEW_DATABASE)

# Parasitics of the views' own extraction
dict for {corner spef} $::env(FLOW_VIEW_PARASITICS) {
    read_spef -corner $corner $spef
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_VIEW_SDC)

# ----------------------------------------------------------------------
# References
# ----------------------------------------------------------------------

set references $::env(FLOW_VIEW_REFERENCES)
set handle [open $references.new w]

foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    if {[lindex $words 2] ne "-reference_pin"} {
        error "$name reaches its registers without a propagated tree, so it has no reference pin"
    }
    set pin_name [get_full_name [lindex $words 3]]

    # The name must find the same pin again when a timer reads it back
    set found [get_pins -quiet $pin_name]
    if {[llength $found] != 1 || [get_full_name [lindex $found 0]] ne $pin_name} {
        error "the reference pin $pin_name of $name cannot be found again by its name"
    }
    puts $handle "reference\t$name\t$pin_name"

    foreach corner $corners {
        set mean [mean_clock_arrival $name $corner]
        puts $handle "latency\t$name\t$corner\t[format %.3f $mean]"
        puts "$name at $corner: mean latency [format %.3f $mean] ns, reference $pin_name"
    }
}

close $handle
file rename -force $references.new $references
