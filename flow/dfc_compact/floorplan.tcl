# ----------------------------------------------------------------------
# floorplan.tcl
# Outline, macro arrangement, channels, pins and grid figures of
# dfc_compact
# ----------------------------------------------------------------------

# The specification derives the arrangement (section 10). Everything is
# found by query: the macros by their instance prefixes, the logic of each
# band by its units' cells, the SRAM side pins from the macro views.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set report_lines {}
set site_width 0.46

proc note {line} {
    lappend ::report_lines $line
    puts $line
}

proc clean_name {inst} {
    string map {\\ ""} [$inst getName]
}

proc master_area {master} {
    expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

proc snap_down {value step {origin 0.0}} {
    expr {$origin + floor(($value - $origin) / $step + 1e-9) * $step}
}

proc snap_up {value step {origin 0.0}} {
    expr {$origin + ceil(($value - $origin) / $step - 1e-9) * $step}
}

proc macro_size {inst} {
    set master [$inst getMaster]
    list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]
}

# ----------------------------------------------------------------------
# Macros and logic by query
# ----------------------------------------------------------------------

set macros [dict create]
set cell_area  0.0
set macro_area 0.0
set cell_names {}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [clean_name $inst]
    if {[$master isBlock]} {
        dict set macros $name $inst
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    # Flops are sized as the scan twins that replace them after the floorplan
    if {[regexp {^sky130_fd_sc_hd__(e?df\w+)$} [$master getName] -> base]} {
        set twin [$db findMaster sky130_fd_sc_hd__s$base]
        if {$twin ne "NULL"} {
            set master $twin
        }
    }
    set area [master_area $master]
    set cell_area [expr {$cell_area + $area}]
    lappend cell_names $name $area
}

proc find_macro {prefix} {
    dict for {name inst} $::macros {
        if {[string first $prefix $name] == 0} {
            return $inst
        }
    }
    return ""
}

# Area of the cells under a list of {prefix share} pairs
proc logic_area {units} {
    set total 0.0
    foreach {prefix share} $units {
        foreach {name area} $::cell_names {
            if {[string first $prefix $name] == 0} {
                set total [expr {$total + $share * $area}]
            }
        }
    }
    return $total
}

set delay_key [find_macro $macro_prefix(delay_key)]
set delay_int [find_macro $macro_prefix(delay_int)]
set fifo      [find_macro $macro_prefix(fifo)]
set nodes {}
for {set k 0} {[set node [find_macro [format $macro_prefix(node) $k]]] ne ""} {incr k} {
    lappend nodes $node
}
set engines [expr {2 * [llength $nodes]}]
if {$delay_key eq "" || $delay_int eq "" || $fifo eq "" || $engines != 10} {
    error "floorplan: the compact arrangement is made for two delay SRAMs, a FIFO and five node SRAMs, found [dict keys $macros]"
}
if {[dict size $macros] != 3 + [llength $nodes]} {
    error "floorplan: unexpected macros among [dict keys $macros]"
}
note [format "macros               %d (ENGINES = %d)" [dict size $macros] $engines]

set engine_area {}
for {set e 0} {$e < $engines} {incr e} {
    lappend engine_area [logic_area [list [format $engine_prefix $e] 1.0]]
}
if {[tcl::mathop::+ {*}$engine_area] == 0.0} {
    set ensemble_area [logic_area [list $ensemble_prefix 1.0]]
    note "engines              not found by name, ensemble area shared evenly"
    set engine_area [lrepeat $engines [expr {$ensemble_area / $engines}]]
}

# ----------------------------------------------------------------------
# Columns of the arrangement
# ----------------------------------------------------------------------

# Three columns of macros, each listed from the south up with its
# orientation. The delay column is a mirrored pair whose port 1 edges face
# the field band, where the association reads both. A node column stacks
# three macros; every node SRAM has the engine of its port 0 (engine 2k)
# in the band on its port 0 edge and the engine of port 1 (2k + 1) on the
# other. The FIFO stands MX at the foot of its column, its read port
# facing the result pins below.
set delay_column [dict create name delay macros [list $delay_int R0 $delay_key MX]]
set west_nodes   [dict create name "node west" macros [list [lindex $nodes 4] R0 [lindex $nodes 0] R0 [lindex $nodes 1] MX]]
set east_nodes   [dict create name "node east" macros [list $fifo MX [lindex $nodes 2] R0 [lindex $nodes 3] MX]]
switch -- $arrangement {
    centre {
        set columns [list $west_nodes $delay_column $east_nodes]
    }
    west {
        dict set west_nodes name "node centre"
        set columns [list $delay_column $west_nodes $east_nodes]
    }
    default {
        error "floorplan: arrangement '$arrangement' is neither centre nor west"
    }
}
note "arrangement          $arrangement: [join [lmap column $columns {dict get $column name}] {, }] from west to east"

# Engine behind a node SRAM's port
proc port_engine {inst port} {
    set index [lsearch -exact $::nodes $inst]
    if {$index < 0} {
        return ""
    }
    expr {2 * $index + $port}
}

# Port on the south and on the north edge of a macro in an orientation
proc edge_ports {orientation} {
    expr {$orientation eq "R0" ? {0 1} : {1 0}}
}

# Logic of each band of a column: the band below each macro, and the band
# above the top one. The delay column's bands take the units that the
# setup gives them; a node column's bands take the engines on their edges.
proc column_bands {column} {
    set stack [dict get $column macros]
    set count [expr {[llength $stack] / 2}]
    set bands {}
    for {set slot 0} {$slot <= $count} {incr slot} {
        set area 0.0
        set holds {}
        if {$slot > 0} {
            lassign [lrange $stack [expr {2 * $slot - 2}] [expr {2 * $slot - 1}]] below orientation
            set engine [port_engine $below [lindex [edge_ports $orientation] 1]]
            if {$engine ne ""} {
                set area [expr {$area + [lindex $::engine_area $engine]}]
                lappend holds "engine $engine"
            }
        }
        if {$slot < $count} {
            lassign [lrange $stack [expr {2 * $slot}] [expr {2 * $slot + 1}]] above orientation
            set engine [port_engine $above [lindex [edge_ports $orientation] 0]]
            if {$engine ne ""} {
                set area [expr {$area + [lindex $::engine_area $engine]}]
                lappend holds "engine $engine"
            }
        }
        lappend bands [list $area $holds]
    }
    if {[dict get $column name] eq "delay"} {
        set bands [list [list [logic_area $::lower_units] {{delay write side}}] \
                        [list [logic_area $::field_units] {association}] \
                        [list [logic_area $::upper_units] {{delay write side}}]]
    }
    return $bands
}

# SRAM signal pins on the south and north edges of a macro as placed
proc edge_pins {inst orientation} {
    set master [$inst getMaster]
    set height [$master getHeight]
    set south 0
    set north 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set box [$mterm getBBox]
        if {[$box yMin] <= 0} {
            incr south
        } elseif {[$box yMax] >= $height} {
            incr north
        }
    }
    expr {$orientation eq "R0" ? [list $south $north] : [list $north $south]}
}

# Pins that face each band of a stack, the band below each macro and the
# band above the top one
proc band_pins {stack} {
    set pins [lrepeat [expr {[llength $stack] / 2 + 1}] 0]
    set slot 0
    foreach {inst orientation} $stack {
        lassign [edge_pins $inst $orientation] south north
        lset pins $slot [expr {[lindex $pins $slot] + $south}]
        lset pins [expr {$slot + 1}] [expr {[lindex $pins [expr {$slot + 1}]] + $north}]
        incr slot
    }
    return $pins
}

# ----------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------

# Side pins of a macro on its west and east edges, from its view
proc side_pins {inst} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set west 0
    set east 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set box [$mterm getBBox]
        if {[$box xMin] <= 0} {
            incr west
        } elseif {[$box xMax] >= $width} {
            incr east
        }
    }
    list $west $east
}

# Nets that leave the engines of a column for the logic outside it: the
# feature broadcast, the scores and the controls. They run up the
# channels beside the column.
proc engine_nets {engine_list} {
    set prefixes [lmap e $engine_list {format $::engine_prefix $e}]
    set count 0
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK}} continue
        set inside 0
        set outside 0
        foreach iterm [$net getITerms] {
            set name [clean_name [$iterm getInst]]
            set hit 0
            foreach prefix $prefixes {
                if {[string first $prefix $name] == 0} {
                    set hit 1
                    break
                }
            }
            if {$hit} { set inside 1 } else { set outside 1 }
            if {$inside && $outside} break
        }
        if {$inside && $outside} {
            incr count
        }
    }
    return $count
}

set column_width 0.0
foreach column $columns {
    foreach {inst orientation} [dict get $column macros] {
        set column_width [expr {max($column_width, [lindex [macro_size $inst] 0])}]
    }
}

# Side pins that face a channel: those on the west edge of a macro that
# stands at its column's west edge, or on the east edge of one at the
# column's east edge
proc facing_pins {column side} {
    set pins 0
    set stack [dict get $column macros]
    foreach {inst orientation} $stack {
        set width [lindex [macro_size $inst] 0]
        if {$side eq "west" && $width < $::column_width && $inst eq $::fifo} continue
        lassign [side_pins $inst] west east
        incr pins [expr {$side eq "west" ? $west : $east}]
    }
    return $pins
}

# Nets of all engines of a column
proc column_engine_nets {column} {
    set engine_list {}
    foreach {inst orientation} [dict get $column macros] {
        foreach port {0 1} {
            set engine [port_engine $inst $port]
            if {$engine ne ""} { lappend engine_list $engine }
        }
    }
    expr {[llength $engine_list] ? [engine_nets $engine_list] : 0}
}

# An edge channel holds the side pins of its column's macros, and on the
# west edge the scan pins, routed on the channel's vertical tracks, the
# rows that buffer them and a tap row.
set scan_pin_count 0
foreach bterm [$block getBTerms] {
    if {[string match scan_* [$bterm getName]] || [$bterm getName] eq "test_mode"} {
        incr scan_pin_count
    }
}
set need {}
foreach side {west east} column [list [lindex $columns 0] [lindex $columns end]] {
    set pins [facing_pins $column $side]
    if {$side eq "west"} {
        incr pins $scan_pin_count
    }
    set width [expr {$macro_halo + $pin_strip + max($min_row_gap, $pins / $channel_tracks_per_um)}]
    dict set need $side $width
    note [format "%-4s edge channel    %.1f um: %d pins over %.2f tracks/um, a %.0f um pin strip, the %.0f um halo" \
        $side $width $pins $channel_tracks_per_um $pin_strip $macro_halo]
}
set edge_west [snap_up [dict get $need west] $site_width]
set edge_east [snap_up [dict get $need east] $site_width]

# An inner channel carries the side pins of both neighbours and the
# engine nets of the node columns beside it: all of them for a column at
# the die edge, whose other side has no channel for them, and half for a
# column between two inner channels.
set inner_need {}
set index 0
set last [expr {[llength $columns] - 1}]
foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
    set pins [expr {[facing_pins $left east] + [facing_pins $right west]}]
    set nets 0
    foreach column [list $left $right] position [list $index [expr {$index + 1}]] {
        set share [expr {$position == 0 || $position == $last ? 1.0 : 0.5}]
        set nets [expr {$nets + round($share * [column_engine_nets $column])}]
    }
    set needed [expr {2 * $macro_halo + 2 * $pin_strip + ($pins + $nets) / $channel_tracks_per_um}]
    lappend inner_need $needed
    note [format "inner channel %d      needs %.1f um: %d side pins and %d engine nets over %.2f tracks/um, two pin strips and halos" \
        [incr index] $needed $pins $nets $channel_tracks_per_um]
}
set channel_core_width [expr {3 * $column_width + $edge_west + $edge_east + [tcl::mathop::+ {*}$inner_need]}]

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# Cells, taps and macros fill the target share of the core at placement.
# Taps stand only where rows are, outside the macros.
# The spare cells count at the top of their share.
set placed_cell_area [expr {$cell_area * (1.0 + $placement_growth)}]
set spare_area [expr {[lindex $spare_share_limits 1] * $placed_cell_area}]
set placed_cell_area [expr {$placed_cell_area + $spare_area}]
set core_area [expr {($placed_cell_area + $macro_area * (1.0 - $tap_share)) / ($target_utilization - $tap_share)}]

# Die W x 2W/3 with the margin inside: (W - 2m)(2W/3 - 2m) = core area
set margin $core_margin
set a [expr {1.0 / $aspect_ratio}]
set b [expr {-2.0 * $margin * (1.0 + $a)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set area_die_width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

# The core must also hold the three columns and the channels they need
set channel_die_width [expr {$channel_core_width + 2.0 * $margin + 2.0 * $site_width}]
set die_width [expr {max($area_die_width, $channel_die_width)}]

# Width on three sites, so that the height is exactly two thirds of it
set die_width  [snap_up $die_width [expr {3 * $site_width}]]
set die_height [expr {$die_width / $aspect_ratio}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
    -site unithd
source $platform/make_tracks.tcl

set core        [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]
set core_width  [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

note [format "cell area            %.0f um2 synthesized with scan flops, %.0f um2 at placement with %.0f um2 of spares" \
    $cell_area $placed_cell_area $spare_area]
note [format "macro area           %.0f um2" $macro_area]
note [format "core area            %.0f um2 needed, %.0f x %.0f um = %.0f um2" $core_area $core_width $core_height [expr {$core_width * $core_height}]]
note [format "die width            %.1f um at the target utilization, %.1f um for the columns and channels" $area_die_width $channel_die_width]
note [format "die                  %.2f x %.2f um = %.0f um2" $die_width $die_height [expr {$die_width * $die_height}]]

# Each inner channel gets what it needs and half of what is left
set inner_total [expr {$core_width - 3 * $column_width - $edge_west - $edge_east}]
set left_over [expr {$inner_total - [tcl::mathop::+ {*}$inner_need]}]
if {$left_over < 0} {
    error [format "floorplan: the inner channels need %.1f um more width than the core has" [expr {-$left_over}]]
}
set inner_widths [lmap needed $inner_need {snap_down [expr {$needed + $left_over / 2.0}] $site_width}]
set channel_widths $inner_widths
note [format "channels             %.1f | %.1f | %.1f | %.1f um, columns %.1f um" \
    $edge_west {*}$inner_widths $edge_east $column_width]


# ----------------------------------------------------------------------
# Macro stacks
# ----------------------------------------------------------------------

proc band_height {area width} {
    expr {$area / ($::band_density * $width)}
}

# An SRAM's top edge on the routing pattern that served the block: a
# multiple of the period plus the offset, at or above the given height
proc sram_top_up {limit} {
    expr {[snap_up [expr {$limit - $::sram_track_offset}] $::sram_track_period] + $::sram_track_offset}
}

# The south band holds everything that no column band holds: the ingress,
# the feature unit, the score sum and the egress, over the delay column
set banded_area 0.0
foreach column $columns {
    foreach band [column_bands $column] {
        set banded_area [expr {$banded_area + [lindex $band 0]}]
    }
}
set south_area [expr {$cell_area - $banded_area}]

set placements [dict create]
set band_list {}
set field_box {}
set column_x [expr {$core_left + $edge_west}]
foreach column $columns {
    set x [snap_down $column_x $site_width $core_left]
    set stack [dict get $column macros]
    set bands [column_bands $column]
    set name [dict get $column name]

    # Heights each band needs
    set heights {}
    set slot 0
    foreach band $bands {
        set height [expr {max($min_band, [band_height [lindex $band 0] $column_width])}]
        if {$slot == 0 && $name eq "delay"} {
            set height [expr {max($height, [band_height [expr {$south_area + [lindex $band 0]}] $column_width])}]
        }
        if {$slot == 0 && [lindex $stack 0] eq $fifo} {
            set height [expr {max($height, $result_logic_gap)}]
        }
        lappend heights $height
        incr slot
    }
    set macro_heights 0.0
    foreach {inst orientation} $stack {
        set macro_heights [expr {$macro_heights + [lindex [macro_size $inst] 1]}]
    }
    set spare [expr {$core_height - $macro_heights - [tcl::mathop::+ {*}$heights] - [llength $stack] / 2 * $sram_track_period}]
    if {$spare < 0} {
        error [format "floorplan: the %s column needs %.0f um more height" $name [expr {-$spare}]]
    }

    # The delay column gives its spare height to the field band, a node
    # column shares it over its bands as routing room at the pin edges
    if {$name eq "delay"} {
        lset heights 1 [expr {[lindex $heights 1] + $spare}]
    } else {
        set weights [lrepeat [llength $heights] 1.0]
        if {$band_share eq "pins"} {
            set weights [band_pins $stack]
        }
        set total_weight [tcl::mathop::+ {*}$weights]
        set heights [lmap height $heights weight $weights {expr {$height + $spare * $weight / $total_weight}}]
    }

    # From the south up, each top edge on the SRAM pattern
    set y [expr {$core_bottom + [lindex $heights 0]}]
    set slot 0
    set band_bottom $core_bottom
    foreach {inst orientation} $stack {
        lassign [macro_size $inst] width height
        set macro_x [expr {$inst eq $fifo ? [snap_down [expr {$x + $column_width - $width}] $site_width $core_left] : $x}]
        set top [sram_top_up [expr {$y + $height}]]
        set y [expr {$top - $height}]
        dict set placements $inst [list $macro_x $y $orientation]
        lappend band_list [list "$name band $slot" $x $band_bottom [expr {$x + $column_width}] $y [lindex $bands $slot]]
        incr slot
        set band_bottom $top
        set y [expr {$top + [lindex $heights $slot]}]
    }
    if {$band_bottom > $core_top} {
        error [format "floorplan: the %s column ends at %.1f um, above the core" $name $band_bottom]
    }
    lappend band_list [list "$name band $slot" $x $band_bottom [expr {$x + $column_width}] $core_top [lindex $bands $slot]]
    if {$name eq "delay"} {
        set field_box [lrange [lindex $band_list end-1] 1 4]
    }
    if {[llength $inner_widths]} {
        set column_x [expr {$x + $column_width + [lindex $inner_widths 0]}]
        set inner_widths [lrange $inner_widths 1 end]
    }
}

# ----------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------

# A macro either stands flush with the core edge or leaves rows of at
# least the tap distance beside it, because a shorter row gets no tap.
dict for {inst place} $placements {
    lassign $place x y
    lassign [macro_size $inst] width height
    set gaps [list [expr {$x - $core_left}] [expr {$core_right - $x - $width}] \
                   [expr {$y - $core_bottom}] [expr {$core_top - $y - $height}]]
    foreach gap $gaps {
        if {$gap >= $site_width && $gap < $min_row_gap + $macro_halo} {
            error [format "floorplan: %s leaves a %.1f um strip to the core edge" [clean_name $inst] $gap]
        }
    }
}

set halo [expr {round($macro_halo * $dbu)}]
dict for {inst place} $placements {
    lassign $place x y orientation
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo
    note [format "macro %-36s %-3s at (%8.2f, %8.2f)" [clean_name $inst] $orientation $x $y]
}

# ----------------------------------------------------------------------
# Field region
# ----------------------------------------------------------------------

# The association is kept inside the field band during global placement,
# less a strip along each SRAM edge for the buffers of the SRAM outputs.
lassign $field_box x0 y0 x1 y1
set region [odb::dbRegion_create $block field]
$region setRegionType INCLUSIVE
set inset [expr {$macro_halo + $pin_strip}]
odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round(($y0 + $inset) * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round(($y1 - $inset) * $dbu)}]
set group [odb::dbGroup_create $region field]
set members 0
foreach {prefix share} $field_units {
    if {$share < 1.0} continue
    foreach inst [$block getInsts] {
        if {[string first $prefix [clean_name $inst]] == 0} {
            $group addInst $inst
            incr members
        }
    }
}
note [format "region field         %d cells in (%.1f, %.1f) to (%.1f, %.1f)" $members $x0 $y0 $x1 $y1]

# ----------------------------------------------------------------------
# Engine regions
# ----------------------------------------------------------------------

# Each engine is kept in the band on its SRAM port's edge during global
# placement, less the pin strips. Left free, the placer draws the engines
# together around the feature unit, whose broadcast reaches all of them,
# and they crowd one band's mouth while the node-walk recurrence runs
# across the die to the SRAM address pins.
set engine_region_count 0
foreach band $band_list {
    if {!$engine_regions} break
    lassign $band name x0 y0 x1 y1 logic
    set engine_list {}
    foreach holding [lindex $logic 1] {
        if {[regexp {^engine (\d+)$} $holding -> engine]} {
            lappend engine_list $engine
        }
    }
    if {![llength $engine_list] || $name eq "delay band 1"} continue
    set region_name [string map {" " _} $name]
    set region [odb::dbRegion_create $block $region_name]
    $region setRegionType INCLUSIVE
    set bottom_inset [expr {$y0 <= $core_bottom ? 0.0 : $macro_halo + $pin_strip}]
    set top_inset    [expr {$y1 >= $core_top ? 0.0 : $macro_halo + $pin_strip}]
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round(($y0 + $bottom_inset) * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round(($y1 - $top_inset) * $dbu)}]
    set group [odb::dbGroup_create $region $region_name]
    set members 0
    foreach engine $engine_list {
        set prefix [format $engine_prefix $engine]
        foreach inst [$block getInsts] {
            if {[string first $prefix [clean_name $inst]] == 0} {
                $group addInst $inst
                incr members
            }
        }
    }
    incr engine_region_count
    note [format "region %-13s %d cells of engines %s" $region_name $members [join $engine_list {, }]]
}

# The south units are kept in the delay column's south band, between the
# pins and the delay SRAM, where the band heights assume them.
if {[llength $south_units]} {
    lassign [lindex $band_list [lsearch -index 0 $band_list "delay band 0"]] name x0 y0 x1 y1
    set region [odb::dbRegion_create $block south]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round(($y1 - $macro_halo - $pin_strip) * $dbu)}]
    set group [odb::dbGroup_create $region south]
    set members 0
    foreach prefix $south_units {
        foreach inst [$block getInsts] {
            if {[string first $prefix [clean_name $inst]] == 0} {
                $group addInst $inst
                incr members
            }
        }
    }
    note [format "region south         %d cells of %s in (%.1f, %.1f) to (%.1f, %.1f)" $members [join $south_units {, }] \
        $x0 $y0 $x1 [expr {$y1 - $macro_halo - $pin_strip}]]
}

# Units named in channel_units are kept in the west inner channel beside
# the lower delay SRAM. Left free, the feature unit's registers stand on
# both sides of that SRAM, and each of its gated clocks goes round it.
if {[llength $channel_units]} {
    lassign [dict get $placements $delay_int] delay_x delay_y
    set delay_top [expr {$delay_y + [lindex [macro_size $delay_int] 1]}]
    set west_edge $core_left
    dict for {inst place} $placements {
        set right [expr {[lindex $place 0] + [lindex [macro_size $inst] 0]}]
        if {$right <= $delay_x && $right > $west_edge} {
            set west_edge $right
        }
    }
    set x0 [expr {$west_edge + $macro_halo}]
    set x1 [expr {$delay_x - $macro_halo}]
    set region [odb::dbRegion_create $block channel]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($delay_y * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($delay_top * $dbu)}]
    set group [odb::dbGroup_create $region channel]
    set members 0
    set channel_area 0.0
    foreach prefix $channel_units {
        foreach inst [$block getInsts] {
            if {[string first $prefix [clean_name $inst]] == 0} {
                $group addInst $inst
                incr members
                set channel_area [expr {$channel_area + [master_area [$inst getMaster]]}]
            }
        }
    }
    note [format "region channel       %d cells of %s, %.0f um2, in (%.1f, %.1f) to (%.1f, %.1f), %.0f%% of it" \
        $members [join $channel_units {, }] $channel_area $x0 $delay_y $x1 $delay_top \
        [expr {100.0 * $channel_area / (($x1 - $x0) * ($delay_top - $delay_y))}]]
}

# ----------------------------------------------------------------------
# Band densities
# ----------------------------------------------------------------------

note "band                      holds                         logic um2   band um2  density"
set column_band_area 0.0
foreach band $band_list {
    lassign $band name x0 y0 x1 y1 logic
    lassign $logic area holds
    set free [expr {($x1 - $x0) * ($y1 - $y0)}]
    note [format "%-25s %-28s %9.0f %10.0f   %5.1f%%" $name [join $holds {, }] $area $free [expr {$free > 0 ? 100.0 * $area / $free : 0.0}]]
}
note [format "%-25s %-28s %9.0f" "south (delay band 0)" "ingress, feature, sum, egress" $south_area]

# ----------------------------------------------------------------------
# Channel blockages
# ----------------------------------------------------------------------

# Soft blockages at both mouths of every channel between side-by-side
# macros keep the placer from filling the channel ahead of the router.
set boxes {}
dict for {inst place} $placements {
    lassign $place x y
    lassign [macro_size $inst] width height
    lappend boxes [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
}
proc soft_blockage {x0 y0 x1 y1} {
    set blockage [odb::dbBlockage_create $::block [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
        [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]]
    $blockage setSoft
}

set blockage_count 0
foreach west_box $boxes {
    lassign $west_box wx0 wy0 wx1 wy1
    set nearest ""
    foreach east_box $boxes {
        lassign $east_box ex0 ey0 ex1 ey1
        if {$ex0 <= $wx1 || $ey0 >= $wy1 || $ey1 <= $wy0} continue
        if {$nearest eq "" || $ex0 < [lindex $nearest 0]} {
            set nearest $east_box
        }
    }
    if {$nearest eq ""} continue
    lassign $nearest ex0 ey0 ex1 ey1
    set x0 [expr {$wx1 + $macro_halo}]
    set x1 [expr {$ex0 - $macro_halo}]
    set y0 [expr {max($wy0, $ey0)}]
    set y1 [expr {min($wy1, $ey1)}]
    set depth [expr {min($channel_mouth, ($y1 - $y0) / 2.0)}]
    soft_blockage $x0 $y0 $x1 [expr {$y0 + $depth}]
    soft_blockage $x0 [expr {$y1 - $depth}] $x1 $y1
    incr blockage_count 2
}
note "soft blockages       $blockage_count at channel mouths"

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# The block's pin order: the south edge from west to east, then the west
# edge from south to north
set handle [open $pin_order_file]
set south_pins {}
set west_pins {}
foreach line [split [read $handle] \n] {
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} continue
    if {[string match scan_* $line] || $line eq "test_mode"} {
        lappend west_pins $line
    } else {
        lappend south_pins $line
    }
}
close $handle
if {[llength $south_pins] + [llength $west_pins] != [llength [$block getBTerms]]} {
    error "floorplan: the pin order lists [expr {[llength $south_pins] + [llength $west_pins]}] ports, the block has [llength [$block getBTerms]]"
}

set stream_pins {}
set clock_pins  {}
set result_pins {}
foreach pin $south_pins {
    if {[string match result_* $pin]} {
        lappend result_pins $pin
    } elseif {[string match *_clk $pin] || [string match *_rst_n $pin]} {
        lappend clock_pins $pin
    } else {
        lappend stream_pins $pin
    }
}
if {[concat $stream_pins $clock_pins $result_pins] ne $south_pins} {
    error "floorplan: the south pins are not grouped as streams, clocks and resets, result link"
}

set track_origin 0.23
set track_pitch  0.46
proc on_track {x} {
    expr {[snap_down $x $::track_pitch $::track_origin]}
}

# The streams start under the delay column, whose south band holds the
# ingress; the clocks and resets stand at the middle of the edge, or just
# after the streams; the result link is centred under the FIFO.
lassign [dict get $placements $delay_int] stream_start
set stream_end [expr {$stream_start + [llength $stream_pins] * $pin_pitch}]
set clock_start [expr {($die_width - ([llength $clock_pins] - 1) * $clock_pin_pitch) / 2.0}]
set clock_start [expr {max($clock_start, $stream_end + $clock_pin_pitch)}]
lassign [dict get $placements $fifo] fifo_x
set fifo_width [lindex [macro_size $fifo] 0]
set result_start [expr {$fifo_x + ($fifo_width - ([llength $result_pins] - 1) * $pin_pitch) / 2.0}]
set clock_end [expr {$clock_start + [llength $clock_pins] * $clock_pin_pitch}]
set result_start [expr {max($result_start, $clock_end + $clock_pin_pitch)}]
if {$result_start + [llength $result_pins] * $pin_pitch > $core_right} {
    error "floorplan: the result link does not fit the south edge"
}

foreach {pins start pitch} [list $stream_pins $stream_start $pin_pitch \
                                 $clock_pins  $clock_start  $clock_pin_pitch \
                                 $result_pins $result_start $pin_pitch] {
    set index 0
    foreach pin $pins {
        set x [on_track [expr {$start + $index * $pitch}]]
        place_pin -pin_name $pin -layer $south_pin_layer -location [list $x 0] -force_to_die_boundary
        incr index
    }
}

set west_start [expr {($die_height - ([llength $west_pins] - 1) * $west_pin_pitch) / 2.0}]
set index 0
foreach pin $west_pins {
    set y [snap_down [expr {$west_start + $index * $west_pin_pitch}] 0.68 0.34]
    place_pin -pin_name $pin -layer $west_pin_layer -location [list 0 $y] -force_to_die_boundary
    incr index
}
note [format "pins                 %d south (streams from %.1f, clocks from %.1f, result from %.1f um), %d west" \
    [llength $south_pins] $stream_start $clock_start $result_start [llength $west_pins]]

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

# The met4 straps are derived from the current that they must carry. The
# placer may fill any part of the core to its density target, so the
# worst current density is the larger of that target over cells at the
# workload's power density and the densest band's. A met1 rail is fed by the met4 straps of its net on both sides
# and loaded evenly, so it drops i r P^2 / 8 at strap pitch P, with i the
# current per micron of row. A met4 strap collects one pitch of rows and
# is fed by the met5 straps, the block's pins, every met5 pitch in the
# same way. The block keeps its share of the 3% for these two drops.
# Current by band, with the logic where the bands assume it
set band_density_max 0.0
foreach band $band_list {
    lassign $band name x0 y0 x1 y1 logic
    set free [expr {($x1 - $x0) * ($y1 - $y0)}]
    if {$free <= 0} continue
    set area [lindex $logic 0]
    if {$name eq "delay band 0"} {
        set area [expr {$area + $south_area}]
    }
    set current [expr {$area * (1.0 + $placement_growth) * $cell_power_density * $grid_power_scale / $supply_voltage}]
    note [format "grid current         %-25s %7.3f mA, %.3g A/um2" $name [expr {1e3 * $current}] [expr {$current / $free}]]
    set band_density_max [expr {max($band_density_max, $current / $free)}]
}

set worst_density [expr {max($band_density_max, $place_density * $cell_power_density * $grid_power_scale / $supply_voltage)}]
set rail_ohms     [expr {$rail_sheet_ohms / $rail_width}]
set strap_ohms    [expr {$met4_sheet_ohms / $met4_strap_width}]
set budget        [expr {$grid_drop_share * 0.03 * $supply_voltage}]
set rail_term     [expr {$worst_density * 2.72 * $rail_ohms / 8.0}]
set strap_term    [expr {$worst_density * $strap_ohms * $met5_strap_pitch ** 2 / 8.0}]
set pitch_limit   [expr {(-$strap_term + sqrt($strap_term ** 2 + 4.0 * $rail_term * $budget)) / (2.0 * $rail_term)}]
note [format "grid budget          %.2f mV per rail (%.0f%% of the 3%% limit), %.3g A/um2 at most" \
    [expr {1e3 * $budget}] [expr {100.0 * $grid_drop_share}] $worst_density]

# The pitch is a multiple of the cells' 27.14 um. It is no wider than the
# rows of the narrowest inner channel, so that the rows of every channel
# cross a strap of each net, and no wider than the drop allows.
set cell_pitch 27.14
set channel_rows [expr {[tcl::mathfunc::min {*}$channel_widths] - 2 * $macro_halo}]
set met4_strap_pitch [expr {$cell_pitch * floor(min($pitch_limit, $channel_rows) / $cell_pitch)}]
if {$met4_strap_pitch < $cell_pitch} {
    error [format "floorplan: the grid drop allows a met4 pitch of %.1f um, under the cells' %.2f um" $pitch_limit $cell_pitch]
}
set drop [expr {$rail_term * $met4_strap_pitch ** 2 + $strap_term * $met4_strap_pitch}]
set strap_current [expr {$worst_density * $met4_strap_pitch * $met5_strap_pitch / 2.0}]
note [format "grid met4 pitch      %.2f um: the drop allows %.0f um, the narrowest channel's rows %.0f um" \
    $met4_strap_pitch $pitch_limit $channel_rows]
note [format "grid met4 straps     %.2f um wide, %.3f mA each at most; drop %.3f mV (%.3f%% of %.1f V)" \
    $met4_strap_width [expr {1e3 * $strap_current}] [expr {1e3 * $drop}] [expr {100.0 * $drop / $supply_voltage}] $supply_voltage]

# Each SRAM draws its current from the met5 straps that cross it, through
# the macro grid's vias onto its met4 supply pins.
set sram_current [expr {$macro_power / $supply_voltage}]
lassign [macro_size $delay_int] sram_width sram_height
set crossings [expr {int($sram_height / $met5_strap_pitch)}]
note [format "grid SRAM            %.2f mA each over %d met5 straps of each net, %.2f mA a strap" \
    [expr {1e3 * $sram_current}] [expr {$crossings / 2}] [expr {2e3 * $sram_current / $crossings}]]

set handle [open [stage_dir floorplan]/floorplan.rpt w]
puts $handle [join $report_lines \n]
close $handle
