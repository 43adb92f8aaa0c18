# ----------------------------------------------------------------------
# floorplan.tcl
# Outline, macro columns, channels, pins and gates of dfc_deep
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set report_lines {}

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

# ----------------------------------------------------------------------
# Macros and logic by query
# ----------------------------------------------------------------------

set db [ord::get_db]
set macros [dict create]
set cell_area  0.0
set macro_area 0.0
set unit_area  [dict create]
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
    set master_name [$master getName]
    if {[regexp {^sky130_fd_sc_hd__(e?df\w+)$} $master_name -> base]} {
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

set delay_keys {}
set delay_ints {}
for {set bank 0} {$bank < $delay_banks} {incr bank} {
    lappend delay_keys [find_macro [format $macro_prefix(delay_key) $bank]]
    lappend delay_ints [find_macro [format $macro_prefix(delay_int) $bank]]
}
set fifo [find_macro $macro_prefix(fifo)]
set nodes {}
for {set k 0} {[set node [find_macro [format $macro_prefix(node) $k]]] ne ""} {incr k} {
    lappend nodes $node
}
set engines [expr {2 * [llength $nodes]}]
if {"" in [concat $delay_keys $delay_ints] || $fifo eq "" || $engines != 10} {
    error "floorplan: expected four delay SRAMs, a FIFO and five node SRAMs, found [dict keys $macros]"
}
if {[dict size $macros] != 2 * $delay_banks + 1 + [llength $nodes]} {
    error "floorplan: unexpected macros among [dict keys $macros]"
}
note [format "macros               %d (ENGINES = %d, %d delay-line banks)" [dict size $macros] $engines $delay_banks]

set engine_area {}
for {set e 0} {$e < $engines} {incr e} {
    lappend engine_area [logic_area [list [format $engine_prefix $e] 1.0]]
}
if {[tcl::mathop::+ {*}$engine_area] == 0.0} {
    error "floorplan: no engine logic found under $engine_prefix"
}

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# Cells, taps and macros fill the target share of the core at placement,
# as for the block. Taps stand only where rows are, outside the macros.
set placed_cell_area [expr {$cell_area * (1.0 + $placement_growth)}]
set core_area [expr {($placed_cell_area + $macro_area * (1.0 - $tap_share)) / ($target_utilization - $tap_share)}]

# Die W x 2W/3 with the margin inside: (W - 2m)(2W/3 - 2m) = core area
set margin $core_margin
set a [expr {1.0 / $aspect_ratio}]
set b [expr {-2.0 * $margin * (1.0 + $a)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set die_width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

# Width on three sites, so that the height is exactly two thirds of it
set site_width 0.46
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

note [format "cell area            %.0f um2 synthesized with scan flops, %.0f um2 at placement" $cell_area $placed_cell_area]
note [format "macro area           %.0f um2" $macro_area]
note [format "core area            %.0f um2 needed, %.0f x %.0f um = %.0f um2" $core_area $core_width $core_height [expr {$core_width * $core_height}]]
note [format "die                  %.2f x %.2f um = %.0f um2" $die_width $die_height [expr {$die_width * $die_height}]]
if {$die_width * $die_height > $die_area_limit} {
    error [format "floorplan: the derived die of %.0f um2 exceeds the specification's %.0f um2" [expr {$die_width * $die_height}] $die_area_limit]
}

# ----------------------------------------------------------------------
# Macro columns
# ----------------------------------------------------------------------

proc macro_size {inst} {
    set master [$inst getMaster]
    list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]
}

proc band_height {area width} {
    expr {$area / ($::band_density * $width)}
}

# SRAM top edges on the block's routing pattern
proc sram_top {limit} {
    expr {[snap_down [expr {$limit - $::sram_track_offset}] $::sram_track_period] + $::sram_track_offset}
}

# Each column is a mirrored pair: port 0 of the lower (R0) macro faces
# south, port 0 of the upper (MX) macro north, and both port 1 edges face
# the middle band. From the west: one column per delay-line bank over the
# oblique stream's pins, then the node columns with the engine on port 0
# in the outer band and the engine on port 1 in the middle band.
set columns {}
set share [expr {1.0 / $delay_banks}]
for {set bank 0} {$bank < $delay_banks} {incr bank} {
    set lower_units {}
    set upper_units {}
    foreach {prefix part} $delay_lower_units { lappend lower_units $prefix [expr {$part * $share}] }
    foreach {prefix part} $delay_upper_units { lappend upper_units $prefix [expr {$part * $share}] }
    lappend columns [dict create name "bank$bank" delay 1 \
        lower [lindex $delay_ints $bank] upper [lindex $delay_keys $bank] \
        lower_area [logic_area $lower_units] upper_area [logic_area $upper_units] middle_area 0.0]
}
lappend columns [dict create name centre delay 0 lower [lindex $nodes 0] upper [lindex $nodes 1] \
    lower_area [lindex $engine_area 0] \
    middle_area [expr {[lindex $engine_area 1] + [lindex $engine_area 3]}] \
    upper_area [lindex $engine_area 2]]
lappend columns [dict create name east delay 0 lower [lindex $nodes 2] upper [lindex $nodes 3] \
    lower_area [lindex $engine_area 4] \
    middle_area [expr {[lindex $engine_area 5] + [lindex $engine_area 7]}] \
    upper_area [lindex $engine_area 6]]
set south_macros [list [lindex $nodes 4] $fifo]

# The two edge channels hold a gate square and a tap row beside the outer
# macros. The inner channels share the rest of the width by their weights,
# which follow the routing demand that each carried in the first layout.
set columns_width 0.0
foreach column $columns {
    set columns_width [expr {$columns_width + [lindex [macro_size [dict get $column lower]] 0]}]
}
if {[llength $channel_weights] != [llength $columns] - 1} {
    error "floorplan: [llength $channel_weights] channel weights for [expr {[llength $columns] - 1}] inner channels"
}
set inner_width [expr {$core_width - $columns_width - 2 * $edge_channel}]
set channels [list $edge_channel]
foreach weight $channel_weights {
    lappend channels [expr {$inner_width * $weight / [tcl::mathop::+ {*}$channel_weights]}]
}
lappend channels $edge_channel
foreach channel $channels {
    if {$channel < $min_row_gap + 2 * $macro_halo} {
        error [format "floorplan: a channel of %.1f um between the macro columns is too narrow" $channel]
    }
}
note "channels             [join [lmap channel $channels {format %.1f $channel}] {, }] um"

# The association stands in a region centred on the channel between the
# delay columns, as wide as that channel and half of each column. Its
# cells cannot spread beyond it, so it is sized at the placement density.
# The shared middle band holds the region with a halo and a pin strip at
# each SRAM edge, and half the delay line's logic beside it.
set delay_width   [lindex [macro_size [lindex $delay_ints 0]] 0]
set seam_channel  [lindex $channels 1]
set region_width  [expr {$seam_channel + $delay_width}]
set region_area   [logic_area $delay_region_units]
set region_height [expr {$region_area / ($place_density * $region_width)}]
set delay_middle_band [expr {max($min_band, $region_height + 2 * ($macro_halo + $pin_strip))}]
set delay_middle_area [logic_area $delay_middle_units]
note [format "delay region         %.0f um2 of cells in %.1f x %.1f um" $region_area $region_width $region_height]

set delay_upper_band $min_band
foreach column $columns {
    if {[dict get $column delay]} {
        set delay_upper_band [expr {max($delay_upper_band, [band_height [dict get $column upper_area] $delay_width])}]
    }
}

# From the north edge down: outer band, upper macro, middle band, lower macro
proc column_rows {column} {
    lassign [macro_size [dict get $column upper]] width upper_height
    lassign [macro_size [dict get $column lower]] lower_width lower_height
    if {[dict get $column delay]} {
        set upper_band  $::delay_upper_band
        set middle_band $::delay_middle_band
    } else {
        set upper_band  [expr {max($::min_band, [band_height [dict get $column upper_area] $width])}]
        set middle_band [expr {max($::min_band, [band_height [dict get $column middle_area] $width])}]
    }
    set upper_y [expr {[sram_top [expr {$::core_top - $upper_band}]] - $upper_height}]
    set lower_y [expr {[sram_top [expr {$upper_y - $middle_band}]] - $lower_height}]
    list $upper_y $lower_y
}

# The association's nets to the ensemble and the feature unit leave the
# middle band eastwards between the delay and node columns' lower macros,
# so the delay columns' lower macros stand at least a corridor below the
# node columns' lower macros.
set node_lower_floor $core_top
foreach column $columns {
    if {![dict get $column delay]} {
        set node_lower_floor [expr {min($node_lower_floor, [lindex [column_rows $column] 1])}]
    }
}

set placements [dict create]
set bands {}
set columns_low [dict create]
set x [expr {$core_left + [lindex $channels 0]}]
set column_index 0
foreach column $columns {
    set x [snap_down $x $site_width $core_left]
    lassign [macro_size [dict get $column upper]] width upper_height
    lassign [macro_size [dict get $column lower]] lower_width lower_height
    lassign [column_rows $column] upper_y lower_y
    if {[dict get $column delay]} {
        set corridor_top [sram_top [expr {$node_lower_floor - $delay_corridor}]]
        set lower_y [expr {min($lower_y, $corridor_top - $lower_height)}]
    }
    set upper_top [expr {$upper_y + $upper_height}]
    set lower_top [expr {$lower_y + $lower_height}]

    dict set placements [dict get $column upper] [list $x $upper_y MX]
    dict set placements [dict get $column lower] [list $x $lower_y R0]

    set name [dict get $column name]
    lappend bands [list "$name upper" $x $upper_top [expr {$x + $width}] $core_top [dict get $column upper_area]]
    if {![dict get $column delay]} {
        lappend bands [list "$name middle" $x $lower_top [expr {$x + $width}] $upper_y [dict get $column middle_area]]
    } else {
        set delay_middle_box [list $lower_top $upper_y]
    }
    dict set columns_low $name [list $x $lower_y [dict get $column lower_area] $width]
    note [format "column %-13s x %.2f, upper at %.2f, lower at %.2f" $name $x $upper_y $lower_y]
    incr column_index
    set x [expr {$x + $width + [lindex $channels $column_index]}]
}

# The shared middle band spans from the first delay column's west edge to
# the last one's east edge
lassign [dict get $columns_low bank0] delay_west
lassign [dict get $columns_low bank[expr {$delay_banks - 1}]] last_x - - last_width
lassign $delay_middle_box middle_bottom middle_top
lappend bands [list "delay middle" $delay_west $middle_bottom [expr {$last_x + $last_width}] $middle_top $delay_middle_area]
set region_x [expr {$delay_west + $delay_width + $seam_channel / 2.0 - $region_width / 2.0}]
set region_boxes [dict create {delay middle} [list $region_x [expr {$middle_bottom + $macro_halo + $pin_strip}] \
    [expr {$region_x + $region_width}] [expr {$middle_top - $macro_halo - $pin_strip}]]]
set band_units [dict create {delay middle} $delay_region_units]

# ----------------------------------------------------------------------
# South band
# ----------------------------------------------------------------------

# The FIFO stands flush with the east edge of the core above the result
# link's registers, and the fifth node SRAM west of it, with the engine
# on its port 0 below and the one on port 1 above.
set south_x $core_right
set south_upper_area [dict create $fifo 0.0]
foreach inst [lreverse $south_macros] {
    lassign [macro_size $inst] width height
    set x [snap_down [expr {$south_x - $width}] $site_width $core_left]
    if {$inst eq $fifo} {
        set below $result_logic_gap
        set orientation MX
    } else {
        set below [expr {max($result_logic_gap, [band_height [lindex $engine_area 8] $width])}]
        set orientation R0
        dict set south_upper_area $inst [lindex $engine_area 9]
    }
    set y [expr {[sram_top [expr {$core_bottom + $below + $height + $sram_track_period}]] - $height}]
    dict set placements $inst [list $x $y $orientation]
    note [format "south %-14s x %.2f, at %.2f" [clean_name $inst] $x $y]
    set south_x [expr {$x - [lindex $channels end-1]}]
}

# Each lower macro must clear the south macros beneath it by its own band
dict for {name low} $columns_low {
    lassign $low x lower_y lower_area width
    set floor $core_bottom
    set needed [band_height $lower_area $width]
    foreach inst $south_macros {
        lassign [dict get $placements $inst] south_macro_x south_macro_y
        lassign [macro_size $inst] south_width south_height
        if {$south_macro_x < $x + $width && $south_macro_x + $south_width > $x} {
            set floor [expr {max($floor, $south_macro_y + $south_height)}]
            set needed [expr {$needed + [band_height [dict get $south_upper_area $inst] $south_width]}]
        }
    }
    if {$lower_y - $floor < $needed} {
        error [format "floorplan: the %s column's lower band is %.0f um, its logic needs %.0f um" $name [expr {$lower_y - $floor}] $needed]
    }
}

# The south band holds everything that no column band holds
set banded_area 0.0
foreach band $bands {
    set banded_area [expr {$banded_area + [lindex $band 5]}]
}
set south_area [expr {$cell_area - $banded_area}]
set south_top  $core_top
dict for {name low} $columns_low {
    set south_top [expr {min($south_top, [lindex $low 1])}]
}
set south_free [expr {($south_top - $core_bottom) * $core_width}]
foreach inst $south_macros {
    lassign [macro_size $inst] width height
    set south_free [expr {$south_free - ($width + 2 * $macro_halo) * ($height + 2 * $macro_halo)}]
}
dict for {name low} $columns_low {
    lassign $low x lower_y - width
    set south_free [expr {$south_free + ($lower_y - $south_top) * $width}]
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
    note [format "macro %-40s %-3s at (%8.2f, %8.2f)" [clean_name $inst] $orientation $x $y]
}

# ----------------------------------------------------------------------
# Unit regions
# ----------------------------------------------------------------------

# The association is kept inside the shared middle band, as in the block.
# A strip along each SRAM edge stays outside the region, because new
# buffers join no region and the SRAM outputs need theirs at the pins.
foreach band $bands {
    lassign $band name x0 y0 x1 y1
    if {![dict exists $band_units $name]} continue
    set region_name [string map {" " _} $name]
    set region [odb::dbRegion_create $block $region_name]
    $region setRegionType INCLUSIVE
    lassign [dict get $region_boxes $name] rx0 ry0 rx1 ry1
    odb::dbBox_create $region [expr {round($rx0 * $dbu)}] [expr {round($ry0 * $dbu)}] \
        [expr {round($rx1 * $dbu)}] [expr {round($ry1 * $dbu)}]
    set group [odb::dbGroup_create $region $region_name]
    set members 0
    foreach {prefix share} [dict get $band_units $name] {
        if {$share < 1.0} continue
        foreach inst [$block getInsts] {
            if {[string first $prefix [clean_name $inst]] == 0} {
                $group addInst $inst
                incr members
            }
        }
    }
    note [format "region %-13s %d cells in (%.1f %.1f) (%.1f %.1f)" $region_name $members $rx0 $ry0 $rx1 $ry1]
}

# ----------------------------------------------------------------------
# Band densities
# ----------------------------------------------------------------------

note "band                 logic um2    band um2   density"
foreach band $bands {
    lassign $band name x0 y0 x1 y1 area
    set free [expr {($x1 - $x0) * ($y1 - $y0)}]
    note [format "%-20s %9.0f  %10.0f   %5.1f%%" $name $area $free [expr {$free > 0 ? 100.0 * $area / $free : 0.0}]]
}
note [format "%-20s %9.0f  %10.0f   %5.1f%%" south $south_area $south_free [expr {100.0 * $south_area / $south_free}]]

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

# The port 0 edges of the lower macros face the open south band, where the
# ensemble's logic gathers under the centre column. A soft blockage strip
# along each of them keeps the band's cells off the pins, as the pin strips
# do beside the association's region.
set strip_count 0
dict for {name low} $columns_low {
    lassign $low x lower_y - width
    soft_blockage $x [expr {$lower_y - $macro_halo - $pin_strip}] [expr {$x + $width}] [expr {$lower_y - $macro_halo}]
    incr strip_count
}
note "soft blockages       $strip_count pin strips under the lower macros"

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# The block's pin order file lists the south edge from west to east, then
# the west edge from south to north.
set order_file [file join [file dirname [info script]] .. dfc pin_order.txt]
set handle [open $order_file]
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

# The event streams start under the first delay column, the clocks and
# resets stand at the middle of the edge, and the result link is centred
# under the FIFO.
set stream_start $delay_west
set clock_start [expr {($die_width - ([llength $clock_pins] - 1) * $clock_pin_pitch) / 2.0}]
set stream_end [expr {$stream_start + [llength $stream_pins] * $pin_pitch}]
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
# SRAM port clock gates
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. sram_gate_regions.tcl]

set handle [open [stage_dir floorplan]/floorplan.rpt w]
puts $handle [join $report_lines \n]
close $handle
