# ----------------------------------------------------------------------
# route.tcl
# Changed nets routed with every other wire held
# ----------------------------------------------------------------------

source [file dirname [info script]]/../common.tcl
source $config_dir/setup.tcl

# A scratch session on the edited layout. Its database is thrown away:
# only the changed nets' wires leave it, spliced into the edited DEF.
read_lef $::env(FLOW_TECH_LEF)
read_lef $::env(FLOW_CELL_LEF)
foreach lef $::env(FLOW_MACRO_LEF) {
    read_lef $lef
}
read_def $::build_dir/edit/$block_name.def
set block [ord::get_db_block]
set dir [stage_dir route]

# ----------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------

set changed [dict create]
set channel [open $::env(ECO_EDITS)]
while {[gets $channel line] >= 0} {
    lassign [split $line \t] action instance pin name
    if {$action in {create reroute extend}} {
        dict set changed [string map {[ \\[ ] \\]} $name] $action
    }
}
close $channel

set handle [open $dir/nets.txt w]
foreach name [dict keys $changed] {
    if {[$block findNet $name] eq "NULL"} {
        error "route: no net $name in the edited layout"
    }
    puts $handle $name
}
close $handle

# ----------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------

# The router moves wires of other nets to make way, fixed or not, but it
# never touches special wiring. Every other net therefore becomes special,
# with each shape of its wire (segments, patches and vias) copied as a
# special box.
set held {}
set shapes 0
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[dict exists $changed [$net getName]] || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $walker begin $wire
        while {[$walker next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    lappend held $net
}
puts "route: [llength $held] nets held with $shapes shapes, [dict size $changed] nets to route"

# ----------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------

set cells_before [llength [$block getInsts]]
set layers $::env(ECO_MIN_LAYER)-$::env(ECO_MAX_LAYER)
set_routing_layers -signal $layers -clock $layers

# Every held wire fills the global router's grid, so some overflow is
# expected and the detailed router settles it.
global_route -allow_congestion -critical_nets_percentage 0 -verbose

# A changed net with wire above the top layer is routed again whole, below
# it. Antennas are cured by metal alone: a diode would be a new cell.
detailed_route -bottom_routing_layer $::env(ECO_MIN_LAYER) -top_routing_layer $::env(ECO_MAX_LAYER) \
    -no_timing -bridge_antennas -output_drc $dir/drc.rpt

if {[llength [$block getInsts]] != $cells_before} {
    error "route: the router added [expr {[llength [$block getInsts]] - $cells_before}] cells"
}
if {[file size $dir/drc.rpt] > 0} {
    error "route: the router left violations, see $dir/drc.rpt"
}
check_antennas -report_file $dir/antenna.rpt

# The held copies go before the DEF is written, since a patch of odd size
# has no form as special wiring there. Only the routed nets are read back.
foreach net $held {
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
}
write_def $dir/scratch.def
