# ----------------------------------------------------------------------
# picture.tcl
# Small layout picture of a stage
# ----------------------------------------------------------------------

set stage $::env(FLOW_PICTURE_STAGE)
set dir   [file normalize $::env(FLOW_BUILD)/$stage]

read_lef $::env(FLOW_TECH_LEF)
read_lef $::env(FLOW_CELL_LEF)
foreach lef $::env(FLOW_MACRO_LEF) {
    read_lef $lef
}
read_def $dir/$::env(FLOW_BLOCK).def

# Cells and macros alone. Taps, wiring and the power grid only hide the
# placement at this scale.
set hidden {Instances/Physical/Welltap {Instances/Physical/Fill cell} Layers/li1 Layers/met1 Layers/met2 Layers/met3 Layers/met4 Nets/Power Nets/Ground}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -width 1400 {*}$options $dir/$::env(FLOW_BLOCK).png
