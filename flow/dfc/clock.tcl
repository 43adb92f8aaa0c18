# ----------------------------------------------------------------------
# clock.tcl
# Clock trees of dfc: the clock plan, derived from the floorplan, the
# registers and the clock gates, and built by the tree builder
# ----------------------------------------------------------------------

# The dfc specification derives every value here (section 4.4, Clock
# plan). The script finds the bands, the sinks and the clock gates by
# query, derives the plan from them, reports it, and builds the part of
# it that paid off. The other parts were built on two placements and lost
# (implementation runs, release 1.2); each can be built again by naming
# it in CLOCK_PLAN, for example 'make cts CLOCK_PLAN="cluster_size=1"',
# and a kept part can be left out the same way ("clock_rule=0").

# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------

# Cells, aims and limits of both trees
set clock_buffers      {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_root_buffer  sky130_fd_sc_hd__clkbuf_16
set clock_max_slew     0.20        ;# ns at the register clock pins, ss_100C_1v60
# A configuration may set its own skew limit in its settings (the
# derivative's, specification section 14.6)
if {![info exists clock_max_skew]} {
    set clock_max_skew 0.20        ;# ns, well inside the port skew allowance
}

# Drive of a clkbuf_16, the cluster and tree buffer: the load at which
# its output edge reaches the slew aim at ss_100C_1v60, with a 0.15 ns
# edge at its input (its Liberty tables)
set cluster_buffer     sky130_fd_sc_hd__clkbuf_16
set buffer_drive       0.114       ;# pF

# Wire capacitance per micron: the leaves on met1 and met2 at the default
# rule, the upper levels on met3 and met4 at the clock rule
set leaf_wire_cap      0.154e-3    ;# pF/um
set tree_wire_cap      0.134e-3    ;# pF/um
set steiner_factor     0.7         ;# wire over N random points in area A, over sqrt(N A)
set branch_fanout      4           ;# tree buffers that one tree buffer drives

# report_clk, about a hundred registers in the south-east, under a root
# of its own size
set report_root_buffer sky130_fd_sc_hd__clkbuf_8

# The rule of the upper levels, whose nets reach no register or macro
# clock pin: twice the width on the clock layers, twice the spacing on
# every layer up to them
set clock_rule         dfc_clock_trunk
set clock_rule_width   {met3:met4 *2}
set clock_rule_spacing {met1:met4 *2}

# Parts of the plan that the builder is given. 1 builds the part, 0
# derives and reports it only. CLOCK_PLAN sets parts as part=1 or part=0.
set plan_parts [dict create \
    clock_rule       1 \
    clock_layer_rc   0 \
    cluster_size     0 \
    cluster_diameter 0 \
    cluster_buffer   0 \
    buffer_distance  0 \
    gate_copies      0 \
    script_copies    0 \
    report_tree      0]
if {[info exists ::env(FLOW_CLOCK_PLAN)]} {
    foreach setting $::env(FLOW_CLOCK_PLAN) {
        if {![regexp {^(\w+)=([01])$} $setting -> part value] || ![dict exists $plan_parts $part]} {
            error "clock: CLOCK_PLAN holds '$setting', not part=1 or part=0 of a part of the plan ([dict keys $plan_parts])"
        }
        dict set plan_parts $part $value
    }
}
proc plan_part {part} {
    dict get $::plan_parts $part
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc microns {value} {
    expr {double($value) / $::dbu}
}

proc centre {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc plan_note {text} {
    puts "clock plan: $text"
}

proc median {values} {
    lindex [lsort -real $values] [expr {[llength $values] / 2}]
}

plan_note "parts built: [lmap {part on} $plan_parts {if {$on} {set part} else continue}]"

# ----------------------------------------------------------------------
# Bands by query
# ----------------------------------------------------------------------

# Macros that share a left edge form a column, a mirrored pair in the
# block and a stack of three in its compact derivative. Above the upper
# macro lies the column's upper band, between two macros a middle band,
# and everything else in the core is the south band.
set columns [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend columns [format %.2f [microns [$box xMin]]] \
        [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set bands {}
set column_number 0
foreach left [lsort -real [dict keys $columns]] {
    set stack [dict get $columns $left]
    if {[llength $stack] < 2} continue
    set stack [lsort -real -index 1 $stack]
    incr column_number
    lassign [lindex $stack end] x0 - x1 upper_top
    lappend bands [list "column $column_number upper" $x0 $upper_top $x1 [microns [$core yMax]]]
    for {set index 1} {$index < [llength $stack]} {incr index} {
        lassign [lindex $stack [expr {$index - 1}]] - - - lower_top
        lassign [lindex $stack $index] - upper_bottom
        set name "column $column_number middle"
        if {[llength $stack] > 2} {
            append name " $index"
        }
        lappend bands [list $name $x0 $lower_top $x1 $upper_bottom]
    }
}
if {$column_number == 0} {
    error "clock: no macro column found"
}

proc band_of {x y} {
    foreach band $::bands {
        lassign $band name x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return $name
        }
    }
    return "south"
}

# ----------------------------------------------------------------------
# Register density and sink clusters
# ----------------------------------------------------------------------

# Clock pin capacitance at the slow corner, whose libraries are read first
proc clock_pin_capacitance {iterm} {
    set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    if {![info exists ::pin_capacitance($key)]} {
        set ::pin_capacitance($key) [get_property [lindex [get_lib_pins */$key] 0] capacitance]
    }
    return $::pin_capacitance($key)
}

# Register and macro clock pins, binned by 25 um
set sink_places {}
set pin_cap_sum 0.0
set bins [dict create]
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [centre [$iterm getInst]] x y
    lappend sink_places [list $x $y [band_of $x $y]]
    dict incr bins "[expr {int($x / 25)}],[expr {int($y / 25)}]"
    set pin_cap_sum [expr {$pin_cap_sum + [clock_pin_capacitance $iterm]}]
}
set sink_count [llength $sink_places]
if {$sink_count == 0} {
    error "clock: no register clock pin found"
}
set sink_pin_cap [expr {$pin_cap_sum / $sink_count}]

# Local density: the registers in the 125 um square around each one
set densities [dict create]
foreach place $sink_places {
    lassign $place x y band
    set bx [expr {int($x / 25)}]
    set by [expr {int($y / 25)}]
    set count 0
    for {set i -2} {$i <= 2} {incr i} {
        for {set j -2} {$j <= 2} {incr j} {
            set key "[expr {$bx + $i}],[expr {$by + $j}]"
            if {[dict exists $bins $key]} {
                incr count [dict get $bins $key]
            }
        }
    }
    dict lappend densities $band [expr {$count / (125.0 * 125.0)}]
}
set all_densities {}
foreach band [lsort [dict keys $densities]] {
    set values [dict get $densities $band]
    plan_note [format "band %-16s %5d sinks, median local density %.4f per um2" $band [llength $values] [median $values]]
    lappend all_densities {*}$values
}
set density [median $all_densities]

# A cluster of N sinks at density rho covers N / rho, with about
# steiner_factor * N / sqrt(rho) of wire. The cluster buffer reaches the
# slew aim at buffer_drive, which sets N; the diameter is that of a
# circle of the cluster's area.
set wire_per_sink    [expr {$steiner_factor / sqrt($density)}]
set sink_load        [expr {$sink_pin_cap + $leaf_wire_cap * $wire_per_sink}]
set cluster_size     [expr {min(64, int($buffer_drive / $sink_load))}]
set cluster_diameter [expr {round(2.0 * sqrt($cluster_size / (3.14159 * $density)))}]
plan_note [format "%d sinks, median density %.4f per um2: %.1f um of wire and %.2f fF of pin, %.2f fF a sink" \
    $sink_count $density $wire_per_sink [expr {$sink_pin_cap * 1e3}] [expr {$sink_load * 1e3}]]
plan_note "sink clusters of $cluster_size sinks at most, $cluster_diameter um across at most"

# A tree buffer drives branch_fanout buffers at the end of its wire, at
# the slew aim
set buffer_input_cap [get_property [lindex [get_lib_pins */$cluster_buffer/A] 0] capacitance]
set buffer_distance  [expr {round(($buffer_drive - $branch_fanout * $buffer_input_cap) / $tree_wire_cap)}]
plan_note "tree buffers at most $buffer_distance um apart"

# ----------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------

# Every gate with its registers. A gate whose registers span more than a
# cluster or more than one band is one that the builder may copy by
# region; a gate with more registers than one branch of clusters holds
# (branch_fanout clusters) is one that the script copies, a copy for each
# further branch.
set branch_registers [expr {$cluster_size * $branch_fanout}]
set gate_list {}
set spanning 0
foreach gate [get_cells -hierarchical -filter "is_clock_gate == true"] {
    set inst [sta::sta_to_db_inst $gate]
    set items {}
    set gate_bands {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [centre [$iterm getInst]] x y
        lappend items [list $iterm $x $y]
        lappend gate_bands [band_of $x $y]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    lassign $box x0 y0 x1 y1
    set gate_bands [lsort -unique $gate_bands]
    set spans [expr {max($x1 - $x0, $y1 - $y0) > $cluster_diameter || [llength $gate_bands] > 1}]
    set copies [expr {int(ceil([llength $items] / double($branch_registers))) - 1}]
    incr spanning $spans
    lappend gate_list [list $inst $items $copies]
    plan_note [format "gate %-54s %4d registers in %6.1f %6.1f %6.1f %6.1f, %s%s%s" \
        [string map {\\ ""} [$inst getName]] [llength $items] $x0 $y0 $x1 $y1 [join $gate_bands ", "] \
        [expr {$spans ? ", spans more than a cluster" : ""}] [expr {$copies ? ", $copies script copies" : ""}]]
}
plan_note "[llength $gate_list] clock gates, $spanning spanning more than a cluster or a band"

# The script's copies: the registers are split by place (k-means from a
# cut along the longer side), and each copy shares the gate's clock,
# enable and test enable.
proc split_by_place {items k} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -real -index $axis $items]
    set n [llength $sorted]
    set centres {}
    for {set g 0} {$g < $k} {incr g} {
        lappend centres [centroid [lrange $sorted [expr {$g * $n / $k}] [expr {($g + 1) * $n / $k - 1}]]]
    }
    for {set round 0} {$round < 20} {incr round} {
        set groups [lrepeat $k {}]
        foreach item $sorted {
            set best 0
            set best_distance 1e30
            for {set g 0} {$g < $k} {incr g} {
                lassign [lindex $centres $g] cx cy
                set distance [expr {abs([lindex $item 1] - $cx) + abs([lindex $item 2] - $cy)}]
                if {$distance < $best_distance} {
                    set best $g
                    set best_distance $distance
                }
            }
            lset groups $best [concat [lindex $groups $best] [list $item]]
        }
        set centres [lmap group $groups {centroid $group}]
    }
    list $groups $centres
}

proc centroid {items} {
    set n [expr {max(1, [llength $items])}]
    list [expr {[tcl::mathop::+ 0.0 {*}[lmap item $items {lindex $item 1}]] / $n}] \
        [expr {[tcl::mathop::+ 0.0 {*}[lmap item $items {lindex $item 2}]] / $n}]
}

if {[plan_part script_copies]} {
    set made 0
    foreach gate $gate_list {
        lassign $gate inst items copies
        if {$copies == 0} continue
        lassign [split_by_place $items [expr {$copies + 1}]] groups centres
        for {set g 1} {$g <= $copies} {incr g} {
            set name "[$inst getName]_copy$g"
            set copy [odb::dbInst_create $block [$inst getMaster] $name]
            foreach pin {CLK GATE SCE} {
                [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "${name}_gclk"]
            [$copy findITerm GCLK] connect $net
            foreach item [lindex $groups $g] {
                [lindex $item 0] disconnect
                [lindex $item 0] connect $net
            }
            lassign [lindex $centres $g] cx cy
            $copy setLocation [expr {round($cx * $dbu)}] [expr {round($cy * $dbu)}]
            $copy setPlacementStatus PLACED
            incr made
        }
        plan_note [format "gate %s split into groups of %s" [string map {\\ ""} [$inst getName]] \
            [join [lmap group $groups {llength $group}] ", "]]
    }
    plan_note "$made gate copies placed"
}

# ----------------------------------------------------------------------
# Rule and layers
# ----------------------------------------------------------------------

# The upper levels route on the clock layers of the flow (set_layers),
# from FLOW_MIN_CLOCK_LAYER to the top routing layer, and carry the rule.
set clock_layers [list $::env(FLOW_MIN_CLOCK_LAYER) $::env(FLOW_MAX_ROUTING_LAYER)]
create_ndr -name $clock_rule -width $clock_rule_width -spacing $clock_rule_spacing
plan_note "rule $clock_rule: width $clock_rule_width, spacing $clock_rule_spacing, on the nets of the upper levels, routed on [join $clock_layers -]"

# Estimates of this stage on the clock layers rather than on the
# platform's single clock layer
if {[plan_part clock_layer_rc]} {
    set_wire_rc -clock -layers $clock_layers
}

# ----------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------

# Both trees start at their ports on the south edge, in one build, so
# that the builder balances them together. Every SRAM clock pin is a sink
# of its port's tree, beside the registers that launch its address and
# capture its read data; the SRAM views give no insertion delay, so the
# builder balances the pin to the mean of the registers, inside the
# window of section 4.4. The clock gates sit inside the trees and get
# the clock early, as their latches need.
set options [list -buf_list $clock_buffers -root_buf $clock_root_buffer -apply_ndr none]
if {[plan_part cluster_size]} {
    lappend options -sink_clustering_size $cluster_size
}
if {[plan_part cluster_diameter]} {
    lappend options -sink_clustering_max_diameter $cluster_diameter
}
if {[plan_part cluster_buffer]} {
    lappend options -sink_clustering_buffer $cluster_buffer
}
if {[plan_part buffer_distance]} {
    lappend options -distance_between_buffers $buffer_distance
}
if {[plan_part gate_copies]} {
    lappend options {*}[clock_gate_copy_options]
}
clock_tree_synthesis {*}$options {*}[clock_tree_limit_options $clock_max_slew $clock_max_skew]

# report_clk again on its own, under its own root
if {[plan_part report_tree]} {
    set report_net [[$block findBTerm report_clk] getNet]
    clock_tree_synthesis -clk_nets [list [$report_net getName]] -buf_list $clock_buffers \
        -root_buf $report_root_buffer -apply_ndr none \
        {*}[clock_tree_limit_options $clock_max_slew $clock_max_skew]
}

# ----------------------------------------------------------------------
# Rule on the upper levels
# ----------------------------------------------------------------------

# Every clock net whose loads are all tree buffers or inverters
proc tree_cell {inst} {
    regexp {__clk(buf|inv)_} [[$inst getMaster] getName]
}

set rule [$block findNonDefaultRule $clock_rule]
set upper_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads 0
    set upper 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr loads
        if {![tree_cell [$iterm getInst]]} {
            set upper 0
            break
        }
    }
    if {!$upper || $loads == 0} continue
    incr upper_nets
    if {[plan_part clock_rule]} {
        $net setNonDefaultRule $rule
    }
}
plan_note "$upper_nets nets of the upper levels[expr {[plan_part clock_rule] ? " carry $clock_rule" : ""}]"

plan_note "[llength [get_cells -hierarchical -filter "is_clock_gate == true"]] clock gates after the build"
