# ----------------------------------------------------------------------
# congestion_picture.tcl
# The crowded places of a placed design over its macros and cells
# ----------------------------------------------------------------------

set dir [file normalize $::env(FLOW_BUILD)/place]

read_lef $::env(FLOW_TECH_LEF)
read_lef $::env(FLOW_CELL_LEF)
foreach lef $::env(FLOW_MACRO_LEF) {
    read_lef $lef
}
read_def $dir/$::env(FLOW_BLOCK).def
# An empty report means that nothing is crowded, and there is nothing to mark
if {[file size $dir/crowded.rpt] > 0} {
    gui::load_drc $dir/crowded.rpt
}

set options {}
foreach control {Instances/Physical/Welltap {Instances/Physical/Fill cell} Layers/li1 Layers/met1 Layers/met2
                 Layers/met3 Layers/met4 Layers/met5 Nets/Power Nets/Ground} {
    lappend options -display_option [list $control false]
}
save_image -width 1400 {*}$options $dir/$::env(FLOW_BLOCK)_congestion.png
