# ----------------------------------------------------------------------
# clock_regions.tcl
# Trial clock structure of dfc by region
# ----------------------------------------------------------------------

set clock_buffers     {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set trunk_buffer      sky130_fd_sc_hd__clkbuf_16
set trunk_max_length  1100.0      ;# um of wire that one trunk buffer drives (specification 4.3)
set large_region_sinks 200
set pad_delay         0.20        ;# ns of one trunk buffer driving another beside it, slow corner
set max_pad_rounds    8
set max_region_weight 2500
set clock_max_slew    0.20        ;# ns at the slow corner, about 0.12 ns at the typical one
set clock_max_skew    0.20        ;# ns, well inside the port skew allowance

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]

proc microns {value} {
    expr {double($value) / $::dbu}
}

proc pin_position {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [microns $x] [microns $y]
}

# ----------------------------------------------------------------------
# Macro columns and bands by query
# ----------------------------------------------------------------------

# Macros that share a left edge form a column. The lower macro's top and
# the upper macro's top bound the middle and upper bands, and the rest of
# the core below the column is its part of the south band.
set macro_boxes {}
set columns [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [microns [$box xMin]]
    set y0 [microns [$box yMin]]
    set x1 [microns [$box xMax]]
    set y1 [microns [$box yMax]]
    lappend macro_boxes [list $x0 $y0 $x1 $y1]
    dict lappend columns [format %.2f $x0] [list $x0 $y0 $x1 $y1]
}

set column_list {}
dict for {left stack} $columns {
    if {[llength $stack] != 2} continue
    set stack [lsort -real -index 1 $stack]
    lassign [lindex $stack 0] x0 lower_bottom x1 lower_top
    lassign [lindex $stack 1] - upper_bottom - upper_top
    lappend column_list [list $x0 $x1 $lower_top $upper_bottom $upper_top]
}
set column_list [lsort -real -index 0 $column_list]
set column_names {west centre east}
if {[llength $column_list] != [llength $column_names]} {
    error "clock: found [llength $column_list] macro columns, the structure is drawn for three"
}

# A column reaches halfway across each channel beside it
set column_bounds {}
for {set i 0} {$i < [llength $column_list]} {incr i} {
    set left $core_left
    set right $core_right
    if {$i > 0} {
        set left [expr {([lindex $column_list $i-1 1] + [lindex $column_list $i 0]) / 2}]
    }
    if {$i < [llength $column_list] - 1} {
        set right [expr {([lindex $column_list $i 1] + [lindex $column_list $i+1 0]) / 2}]
    }
    lappend column_bounds [list $left $right]
}

# Pins on a macro's edge belong to the band that the edge faces
set macro_pin_reach 20.0

proc region_of {x y} {
    foreach name $::column_names column $::column_list bounds $::column_bounds {
        lassign $bounds left right
        if {$x < $left || $x >= $right} continue
        lassign $column x0 x1 lower_top upper_bottom upper_top
        if {$y >= $lower_top - $::macro_pin_reach} {
            return "$name north"
        }
        return "$name south"
    }
    error "clock: no region holds ($x, $y)"
}

# A buffer stays off the macros and out of the core margin
proc free_spot {x y} {
    set x [expr {min(max($x, $::core_left + 5), $::core_right - 5)}]
    set y [expr {min(max($y, $::core_bottom + 5), $::core_top - 5)}]
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set moves [list [list [expr {$x0 - 5}] $y [expr {$x - $x0}]] \
            [list [expr {$x1 + 5}] $y [expr {$x1 - $x}]] \
            [list $x [expr {$y0 - 5}] [expr {$y - $y0}]] \
            [list $x [expr {$y1 + 5}] [expr {$y1 - $y}]]]
        lassign [lindex [lsort -real -index 2 $moves] 0] x y
    }
    list $x $y
}

# ----------------------------------------------------------------------
# Building blocks
# ----------------------------------------------------------------------

set trunk_cells {}
set trunk_nets  {}
set leaf_nets   {}

proc add_buffer {name master x y input_net} {
    set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    lassign [free_spot $x $y] x y
    $cell setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $input_net
    set output [odb::dbNet_create $::block ${name}_net]
    $output setSigType CLOCK
    [$cell findITerm X] connect $output
    lappend ::trunk_cells $name
    lappend ::trunk_nets ${name}_net
    return $output
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Repeaters split a branch into equal steps along its vertical leg, then
# its horizontal one. Every branch of a level gets the same count, so the
# trunk is balanced by its cell count and no step is longer than the limit.
proc repeaters_for {lengths} {
    set longest [tcl::mathfunc::max {*}$lengths]
    expr {max(0, int(ceil($longest / $::trunk_max_length)) - 1)}
}

proc add_branch {name from to count input_net} {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [distance $from $to]
    set net $input_net
    for {set i 1} {$i <= $count} {incr i} {
        set along [expr {$length * $i / ($count + 1)}]
        set rise [expr {abs($y1 - $y0)}]
        if {$along <= $rise} {
            set x $x0
            set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
        } else {
            set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $rise)}]
            set y $y1
        }
        set net [add_buffer ${name}_repeater$i $::trunk_buffer $x $y $net]
    }
    return $net
}

proc centroid {points} {
    set sx 0.0
    set sy 0.0
    foreach point $points {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
    }
    list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]
}

# ----------------------------------------------------------------------
# core_clk: trunk from the port to one driver for each region
# ----------------------------------------------------------------------

proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend sinks [list $iterm {*}[pin_position $iterm]]
    }
    return $sinks
}

set core_port [$block findBTerm core_clk]
set core_net  [$core_port getNet]
set port_box  [$core_port getBBox]
set port_spot [list [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]] \
    [microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]]

set bands [dict create]
foreach sink [clock_sinks $core_net] {
    lassign $sink iterm x y
    dict lappend bands [region_of $x $y] $sink
}

# A sink weighs one, a clock gate one for each register behind it. A band
# heavier than the limit is cut in two at its weighted median, across its
# longer side, so that no region's leaves are deeper than the others' by
# more than a level.
proc sink_weight {sink} {
    set inst [[lindex $sink 0] getInst]
    if {![regexp {dlclkp} [[$inst getMaster] getName]]} {
        return 1
    }
    set weight 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            incr weight [llength [[$iterm getNet] getITerms]]
        }
    }
    return $weight
}

proc split_band {name sinks} {
    set total 0
    foreach sink $sinks {
        incr total [sink_weight $sink]
    }
    if {$total <= $::max_region_weight} {
        return [list $name $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -real -index $axis $sinks]
    set sum 0
    for {set cut 0} {$cut < [llength $sorted] && $sum < $total / 2} {incr cut} {
        incr sum [sink_weight [lindex $sorted $cut]]
    }
    concat [split_band "$name 1" [lrange $sorted 0 $cut-1]] [split_band "$name 2" [lrange $sorted $cut end]]
}

set regions [dict create]
dict for {band sinks} $bands {
    set regions [dict merge $regions [split_band $band $sinks]]
}

# Drivers at the centre of their sinks
set drivers [dict create]
dict for {region sinks} $regions {
    dict set drivers $region [free_spot {*}[centroid [lmap sink $sinks {lrange $sink 1 2}]]]
}

# A column's hub stands where the longer of the wires from the root and
# to the drivers of its large regions is shortest. Those drivers are the
# third stage. A small region's leaves are shallower, so it is reached
# one stage later, through a repeater.
proc minimax_spot {anchor targets} {
    set best {}
    for {set x [expr {$::core_left + 10}]} {$x < $::core_right - 10} {set x [expr {$x + 20}]} {
        for {set y [expr {$::core_bottom + 10}]} {$y < $::core_top - 10} {set y [expr {$y + 20}]} {
            if {[free_spot $x $y] ne [list $x $y]} continue
            set lengths [list [distance $anchor [list $x $y]]]
            foreach target $targets {
                lappend lengths [distance [list $x $y] $target]
            }
            set cost [list [tcl::mathfunc::max {*}$lengths] [tcl::mathop::+ {*}$lengths]]
            if {$best eq "" || [lindex $cost 0] < [lindex $best 0] - 1e-6 ||
                ([lindex $cost 0] < [lindex $best 0] + 1e-6 && [lindex $cost 1] < [lindex $best 1])} {
                set best [list {*}$cost $x $y]
            }
        }
    }
    lrange $best 2 3
}

set root_spot [free_spot [lindex $port_spot 0] [expr {[lindex $port_spot 1] + 10}]]
set hubs [dict create]
set large [dict create]
foreach name $column_names {
    set targets {}
    set all {}
    dict for {region spot} $drivers {
        if {[lindex $region 0] ne $name} continue
        lappend all $spot
        set is_large [expr {[llength [dict get $regions $region]] >= $large_region_sinks}]
        dict set large $region $is_large
        if {$is_large} {
            lappend targets $spot
        }
    }
    if {![llength $targets]} {
        set targets $all
    }
    dict set hubs $name [minimax_spot $root_spot $targets]
}

# The port net keeps only the root buffer
foreach sink [clock_sinks $core_net] {
    [lindex $sink 0] disconnect
}
set root_net [add_buffer clock_core_root $trunk_buffer {*}$root_spot $core_net]

foreach name $column_names {
    set hub_spot [dict get $hubs $name]
    set count [expr {max(0, int(ceil([distance $root_spot $hub_spot] / $trunk_max_length)) - 1)}]
    set hub_input [add_branch clock_core_$name $root_spot $hub_spot $count $root_net]
    set hub_net [add_buffer clock_core_${name}_hub $trunk_buffer {*}$hub_spot $hub_input]
    puts [format "clock: core_clk %-6s hub at (%.0f, %.0f), %.0f um from the root, %d repeaters" \
        $name {*}$hub_spot [distance $root_spot $hub_spot] $count]
    foreach region [lsort [dict keys $drivers]] {
        if {[lindex $region 0] ne $name} continue
        set band [join [lrange $region 1 end] _]
        set spot [dict get $drivers $region]
        set length [distance $hub_spot $spot]
        set count [expr {max(0, int(ceil($length / $trunk_max_length)) - 1)}]
        if {![dict get $large $region]} {
            set count [expr {max(1, $count)}]
        }
        set driver_input [add_branch clock_core_${name}_$band $hub_spot $spot $count $hub_net]
        set driver_net [add_buffer clock_core_${name}_${band}_driver $trunk_buffer {*}$spot $driver_input]
        lappend leaf_nets [$driver_net getName]
        foreach sink [dict get $regions $region] {
            [lindex $sink 0] connect $driver_net
        }
        puts [format "clock: core_clk %-14s %5d sinks, driver at (%.0f, %.0f), %.0f um from the hub, %d repeaters" \
            $region [llength [dict get $regions $region]] {*}$spot $length $count]
    }
}

# ----------------------------------------------------------------------
# report_clk: the FIFO's read port and the result link
# ----------------------------------------------------------------------

set report_port [$block findBTerm report_clk]
set report_net  [$report_port getNet]
set port_box    [$report_port getBBox]
set report_spot [list [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]] \
    [microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]]
set report_sinks [clock_sinks $report_net]
set report_driver_spot [free_spot {*}[centroid [lmap sink $report_sinks {lrange $sink 1 2}]]]
set report_root_spot [free_spot [lindex $report_spot 0] [expr {[lindex $report_spot 1] + 10}]]
set report_repeaters [repeaters_for [list [distance $report_root_spot $report_driver_spot]]]

foreach sink $report_sinks {
    [lindex $sink 0] disconnect
}
set net [add_buffer clock_report_root $trunk_buffer {*}$report_root_spot $report_net]
set net [add_branch clock_report $report_root_spot $report_driver_spot $report_repeaters $net]
set net [add_buffer clock_report_driver $trunk_buffer {*}$report_driver_spot $net]
lappend leaf_nets [$net getName]
foreach sink $report_sinks {
    [lindex $sink 0] connect $net
}
puts [format "clock: report_clk %5d sinks, driver at (%.0f, %.0f), %d repeaters" \
    [llength $report_sinks] {*}$report_driver_spot $report_repeaters]

# ----------------------------------------------------------------------
# Leaves
# ----------------------------------------------------------------------

# The trunk is placed and kept. The tree builder grows the leaves under
# each region driver, with the clock gates inside their regions.
detailed_placement
set_dont_touch [get_cells $trunk_cells]
set kept_nets [lmap net $trunk_nets {if {$net in $leaf_nets} continue; set net}]
set_dont_touch [get_nets [list core_clk report_clk {*}$kept_nets]]

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    {*}[clock_tree_limit_options $clock_max_slew $clock_max_skew]

# ----------------------------------------------------------------------
# Region latency targets
# ----------------------------------------------------------------------

# Every region is brought to the latency of the latest one, the large
# region whose leaves are deepest. A region that the clock reaches
# earlier gets trunk buffers in front of its driver, one at a time,
# while that brings it nearer the target.
proc region_sinks {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set output ""
        if {![$master isBlock]} {
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    set output [$other getNet]
                }
            }
        }
        if {$output ne "" && [regexp {clkbuf|clkinv|dlclkp} [$master getName]]} {
            lappend pins {*}[region_sinks $output]
        } else {
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $pins
}

proc mean_latency {pins} {
    set step [expr {max(1, [llength $pins] / 200)}]
    set times {}
    for {set i 0} {$i < [llength $pins]} {incr i $step} {
        with_output_to_variable text [list report_arrival -scene slow -digits 4 [get_pins [lindex $pins $i]]]
        if {[regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
            lappend times [expr {($early + $late) / 2}]
        }
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

proc add_pad {driver_name} {
    set driver [$::block findInst $driver_name]
    set input [$driver findITerm A]
    set net [$input getNet]
    set index [incr ::pad_count($driver_name)]
    set name ${driver_name}_pad$index
    set box [$driver getBBox]
    unset_dont_touch [get_cells $driver_name]
    unset_dont_touch [get_nets [$net getName]]
    $input disconnect
    set output [add_buffer $name $::trunk_buffer [microns [$box xMin]] [microns [$box yMin]] $net]
    $input connect $output
    set_dont_touch [get_cells [list $driver_name $name]]
    set_dont_touch [get_nets [list [$net getName] [$output getName]]]
}

set region_drivers [lmap net $leaf_nets {
    if {[string match clock_report* $net]} continue
    string range $net 0 end-4
}]
set region_pins [dict create]
foreach driver $region_drivers {
    dict set region_pins $driver [region_sinks [[[$block findInst $driver] findITerm X] getNet]]
}

for {set round 1} {$round <= $max_pad_rounds} {incr round} {
    estimate_parasitics -placement
    set latencies [dict create]
    foreach driver $region_drivers {
        dict set latencies $driver [mean_latency [dict get $region_pins $driver]]
    }
    if {$round == 1} {
        set target [tcl::mathfunc::max {*}[dict values $latencies]]
    }
    set padded 0
    dict for {driver latency} $latencies {
        puts [format "clock: round %d %-36s %.3f ns, %.3f ns before the target" $round $driver $latency [expr {$target - $latency}]]
        if {$target - $latency > $pad_delay / 2} {
            add_pad $driver
            incr padded
        }
    }
    if {!$padded} break
    detailed_placement
}
