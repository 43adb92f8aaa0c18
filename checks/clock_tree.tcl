# ----------------------------------------------------------------------
# clock_tree.tcl
# Insertion delay and skew of each clock at one corner
# ----------------------------------------------------------------------

set corner      $::env(CLOCK_TREE_CORNER)
set report_file $::env(CLOCK_TREE_REPORT)
set failures    0

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

# ----------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
foreach liberty $::env(CLOCK_TREE_LIBERTY) {
    read_liberty $liberty
}
read_def $::env(CLOCK_TREE_DEF)

set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]

# The mode's derates are taken off, so that the figures are those of the
# tree itself and the early and late arrivals agree.
unset_timing_derate

# Without extracted parasitics the wires are estimated from placement
if {$::env(CLOCK_TREE_SPEF) ne ""} {
    read_spef $::env(CLOCK_TREE_SPEF)
} else {
    source $::env(CLOCK_TREE_RC)
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------
# Buffer levels from the clock port
# ----------------------------------------------------------------------

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Buffers and inverters between the port and a clock pin, and the same
# with the clock gates counted. -1 means no path to a port.
proc tree_levels {iterm} {
    set levels 0
    set gates  0
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return -1
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list $levels [expr {$levels + $gates}]]
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return -1
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {dlclkp} $master]} {
            incr gates
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {__(clk)?(buf|inv|dlybuf|bufinv|bufbuf|dlygate)} $master]} {
            incr levels
            set iterm [$inst findITerm A]
        } else {
            return -1
        }
    }
    return -1
}

# ----------------------------------------------------------------------
# Spare registers
# ----------------------------------------------------------------------

proc tie_cell {inst} {
    set outputs 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] ne "OUTPUT"} { return 0 }
        incr outputs
    }
    expr {$outputs > 0}
}

proc constant_net {net} {
    if {$net eq "NULL"} { return 0 }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} { return 0 }
    }
    set drivers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        if {![tie_cell [$iterm getInst]]} { return 0 }
        incr drivers
    }
    expr {$drivers > 0}
}

# A flop with its clock and reset on tie nets is a spare and no sink of
# any tree. It is found by its connections rather than its name, so a
# spare that an ECO has clocked is measured like any other register.
proc spare_register {inst} {
    foreach pin {CLK RESET_B} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || ![constant_net [$iterm getNet]]} { return 0 }
    }
    return 1
}

# ----------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------

# Register and SRAM clock pins, each under the clock that reaches it
set sinks [all_registers -clock_pins]
if {[llength $sinks] == 0} {
    fail "$corner: the design has no register clock pin"
}

foreach clock [all_clocks] {
    set name [get_name $clock]
    set arrivals($name) {}
    set levels($name)   {}
    set gated($name)    {}
}

set unreached 0
set spare_registers 0
foreach pin $sinks {
    set pin_name [get_full_name $pin]
    set clocks   [get_property $pin clocks]
    set db_pin   [sta::sta_to_db_pin $pin]
    if {[spare_register [$db_pin getInst]]} {
        incr spare_registers
        continue
    }
    lassign [tree_levels $db_pin] level with_gates

    if {[llength $clocks] == 0 || $level < 0} {
        incr unreached
        if {$unreached <= 20} {
            fail "$corner: no clock reaches $pin_name"
        }
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        incr unreached
        fail "$corner: $pin_name has no clock arrival"
        continue
    }
    foreach clock $clocks {
        lappend arrivals([get_name $clock]) $arrival
        lappend levels([get_name $clock]) $level
        lappend gated([get_name $clock]) $with_gates
    }
}
if {$unreached > 20} {
    fail "$corner: [expr {$unreached - 20}] more clock pins unreached"
}
puts "spare registers: $corner $spare_registers with a tied clock and reset, outside the clock tree"

# ----------------------------------------------------------------------
# Clock network slew
# ----------------------------------------------------------------------

# Every pin on a clock net (tree buffers, clock gates, register and SRAM
# clock pins) is held to the design's slew limit, which the constraints
# set for the whole design and so for the clock paths too.
set slew_limit  $::env(CLOCK_SLEW_LIMIT)
set slew_pins   0
set slew_over   0
set worst_slew  0.0
set worst_pin   ""
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set pin [sta::find_pin $pin_name]
        if {$pin eq "NULL" || $pin eq ""} {
            fail "$corner: clock pin $pin_name is unknown to the timer"
            continue
        }
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            fail "$corner: clock pin $pin_name has no slew"
            continue
        }
        incr slew_pins
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin  $pin_name
        }
        if {$slew > $slew_limit} {
            incr slew_over
            if {$slew_over <= 20} {
                fail "$corner: clock pin $pin_name slew [format %.3f $slew] ns over $slew_limit ns"
            }
        }
    }
}
if {$slew_pins == 0} {
    fail "$corner: no clock net found"
}
if {$slew_over > 20} {
    fail "$corner: [expr {$slew_over - 20}] more clock pins over the slew limit"
}
puts [format "clock slew: %s %d pins, worst %.3f ns at %s, limit %s ns" \
    $corner $slew_pins $worst_slew $worst_pin $slew_limit]

# ----------------------------------------------------------------------
# Tree cells and clock power
# ----------------------------------------------------------------------

# Buffers and inverters that drive a clock net, by the clock of their
# output. Clock gates belong to the netlist and are not counted.
foreach clock [array names arrivals] {
    set tree_cells($clock) 0
}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
        continue
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {__(clk)?(buf|inv|dlybuf|bufinv|bufbuf|dlygate)} $master]} {
        continue
    }
    set pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    foreach clock [get_property $pin clocks] {
        incr tree_cells([get_name $clock])
    }
}

# Power of the clock networks with the timer's default activity, at this
# corner's Liberty
with_output_to_variable power_text { report_power -digits 6 }
if {![regexp -line {^Clock\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power_text -> internal switching leakage total]} {
    fail "$corner: no clock row in the power report"
    set clock_power_mw 0.0
} else {
    set clock_power_mw [expr {$total * 1e3}]
}
puts [format "clock power: %s %.3f mW" $corner $clock_power_mw]

# ----------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------

set rows {}
foreach clock [lsort [array names arrivals]] {
    set values $arrivals($clock)
    if {[llength $values] == 0} {
        fail "$corner: $clock reaches no register"
        continue
    }
    set deepest [tcl::mathfunc::max {*}$levels($clock)]
    if {$deepest == 0} {
        fail "$corner: $clock has no tree, every clock pin hangs on the port net or a clock gate"
    }
    set minimum [tcl::mathfunc::min {*}$values]
    set maximum [tcl::mathfunc::max {*}$values]
    set mean    [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    lappend rows [format "%-14s %-11s %6d %4d-%-3d %4d-%-3d %9.3f %9.3f %9.3f %9.3f %6d" \
        $corner $clock [llength $values] [tcl::mathfunc::min {*}$levels($clock)] $deepest \
        [tcl::mathfunc::min {*}$gated($clock)] [tcl::mathfunc::max {*}$gated($clock)] \
        $minimum $mean $maximum [expr {$maximum - $minimum}] $tree_cells($clock)]
}

set handle [open $report_file a]
if {[file size $report_file] == 0} {
    set header [format "%-14s %-11s %6s %-8s %-8s %9s %9s %9s %9s %6s" \
        Corner Clock Sinks Levels "+ gates" "Min (ns)" "Mean (ns)" "Max (ns)" "Skew (ns)" Cells]
    puts $handle $header
    puts $header
}
foreach row $rows {
    puts $handle $row
    puts $row
}
puts $handle [format "%-14s clock power %.3f mW" $corner $clock_power_mw]

# ----------------------------------------------------------------------
# Aim
# ----------------------------------------------------------------------

# A configuration may set an aim for the tree of one clock: the most buffer
# levels to a clock pin and the latest insertion delay at this corner.
# Without an aim nothing is reported here.
proc aim_setting {name} {
    if {![info exists ::env($name)]} {
        return ""
    }
    string trim $::env($name)
}

set aim_clock     [aim_setting CLOCK_AIM_CLOCK]
set aim_levels    [aim_setting CLOCK_AIM_LEVELS]
set aim_insertion [aim_setting CLOCK_AIM_INSERTION]
if {$aim_levels ne "" || $aim_insertion ne ""} {
    if {($aim_levels ne "" && ![string is integer -strict $aim_levels])
        || ($aim_insertion ne "" && ![string is double -strict $aim_insertion])} {
        fail "$corner: the clock aim of '$aim_levels' levels and '$aim_insertion' ns is not a number"
    } elseif {![info exists arrivals($aim_clock)] || [llength $arrivals($aim_clock)] == 0} {
        fail "$corner: the clock aim names '$aim_clock', which reaches no register"
    } else {
        set shallowest [tcl::mathfunc::min {*}$levels($aim_clock)]
        set deepest    [tcl::mathfunc::max {*}$levels($aim_clock)]
        set earliest   [tcl::mathfunc::min {*}$arrivals($aim_clock)]
        set latest     [tcl::mathfunc::max {*}$arrivals($aim_clock)]
        set line [format "%s levels %d-%d against %s, insertion %.3f-%.3f ns against %s, worst clock slew %.3f ns against %s ns" \
            $aim_clock $shallowest $deepest [expr {$aim_levels eq "" ? "none" : "at most $aim_levels"}] \
            $earliest $latest [expr {$aim_insertion eq "" ? "none" : "at most $aim_insertion ns"}] \
            $worst_slew $slew_limit]
        puts "clock aim: $corner $line"
        puts $handle [format "%-14s clock aim %s" $corner $line]
        if {$aim_levels ne "" && $deepest > $aim_levels} {
            fail "$corner: the deepest clock pin of $aim_clock lies at buffer level $deepest, over its aim of $aim_levels"
        }
        if {$aim_insertion ne "" && $latest > $aim_insertion} {
            fail [format "%s: the last clock pin of %s is reached at %.3f ns, over its aim of %s ns" \
                $corner $aim_clock $latest $aim_insertion]
        }
    }
}
close $handle

if {$failures} {
    puts "clock tree: $corner FAIL, $failures findings"
    exit 1
}
puts "clock tree: $corner every clock pin reached through a tree"
