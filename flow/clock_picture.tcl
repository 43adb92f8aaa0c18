# ----------------------------------------------------------------------
# clock_picture.tcl
# The clock nets of the final layout drawn over the floorplan
# ----------------------------------------------------------------------

set dir [file normalize $::env(FLOW_BUILD)/final]

read_lef $::env(FLOW_TECH_LEF)
read_lef $::env(FLOW_CELL_LEF)
foreach lef $::env(FLOW_MACRO_LEF) {
    read_lef $lef
}
read_def $dir/$::env(FLOW_BLOCK).def

# Macros, clock tree cells and the routed clock nets alone: other cells,
# signal, power and ground wiring are hidden, and every routing layer
# stays visible so that the tree shows on all the layers that carry it.
set options {}
foreach {control visible} {
    Instances/* false
    Nets/* false
    Instances/Macro true
    {Instances/StdCells/Clock tree/*} true
    Nets/Clock true
} {
    lappend options -display_option [list $control $visible]
}
save_image -width 1400 {*}$options $::env(FLOW_CLOCK_PICTURE)
