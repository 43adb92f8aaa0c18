# ----------------------------------------------------------------------
# placed_design.tcl
# Constraint, placement and supply checks after placement
# ----------------------------------------------------------------------

# Environment: CHECK_LEFS (technology first), CHECK_LIBERTY, PLACED_DEF,
# MODE_SDC, and NETLIST_OUT to write the netlist.

set failures 0

proc fail {label message} {
    puts "FAIL $label: $message"
    incr ::failures
}

proc pass {label message} {
    puts "PASS $label: $message"
}

proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL setup: $name is not set"
        exit 1
    }
    foreach path $::env($name) {
        if {![file exists $path]} {
            puts "FAIL setup: $name names $path, which does not exist"
            exit 1
        }
    }
    return $::env($name)
}

# ----------------------------------------------------------------------
# Views and layout
# ----------------------------------------------------------------------

foreach lef [required CHECK_LEFS] {
    read_lef $lef
}
foreach liberty [required CHECK_LIBERTY] {
    read_liberty $liberty
}

read_def [required PLACED_DEF]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------

# Every object query of the SDC is counted, so a pattern that finds
# nothing fails here even where the tool only warns.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ::checks_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [::checks_COMMAND {*}$args]
        if {[llength $found] == 0} {
            lappend ::unmatched "COMMAND $args"
        }
        return $found
    }]
}

set mode_sdc [required MODE_SDC]
if {[catch {read_sdc $mode_sdc} message]} {
    fail sdc_read "$mode_sdc: $message"
}

foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command {}
    rename ::checks_$command $command
}

if {[llength $unmatched]} {
    foreach query $unmatched {
        fail sdc_unmatched "$query matches nothing"
    }
} else {
    pass sdc_unmatched "every object query of [file tail $mode_sdc] matches"
}

# ----------------------------------------------------------------------
# Unconstrained endpoints and inputs
# ----------------------------------------------------------------------

# A path that only a set_max_delay bounds has a finite slack, so it counts
# as constrained although check_setup lists it.
proc bounded {direction name} {
    set object [get_pins -quiet $name]
    if {[llength $object] == 0} {
        set object [get_ports -quiet $name]
    }
    if {[llength $object] == 0} {
        return 0
    }
    if {[catch {find_timing_paths $direction $object -path_delay max -group_path_count 1} paths]} {
        return 0
    }
    foreach path $paths {
        if {abs([$path slack]) < 1e20} {
            return 1
        }
    }
    return 0
}

# Spare registers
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

# A flop with its clock and reset on tie nets is a spare, unclocked by
# design. It is found by its connections rather than its name, so a
# spare with a free clock or reset is reported like any other register.
proc spare_clock_pin {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} { return 0 }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    foreach terminal {CLK RESET_B} {
        set iterm [$inst findITerm $terminal]
        if {$iterm eq "NULL" || ![constant_net [$iterm getNet]]} { return 0 }
    }
    return 1
}

with_output_to_variable setup_report {check_setup -verbose}

set category ""
set setup_failures 0
set spare_registers 0
foreach line [split $setup_report "\n"] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> category]} continue
    if {[regexp {^\s+(\S+)$} $line -> name] && $category ne ""} {
        switch -glob -- $category {
            "unconstrained endpoint*" {
                if {![bounded -to $name]} {
                    fail unconstrained "endpoint $name"
                    incr setup_failures
                }
            }
            "input port* missing set_input_delay" {
                if {![bounded -from $name]} {
                    fail unconstrained "input $name has no input delay and no bounded path"
                    incr setup_failures
                }
            }
            "unclocked register/latch pin*" {
                if {[spare_clock_pin $name]} {
                    incr spare_registers
                } else {
                    fail check_setup "$category: $name"
                    incr setup_failures
                }
            }
            default {
                fail check_setup "$category: $name"
                incr setup_failures
            }
        }
        continue
    }
    fail check_setup "unparsed line: $line"
    incr setup_failures
}
puts "spare registers: $spare_registers with a tied clock and reset, unclocked by design"
if {$setup_failures == 0} {
    pass unconstrained "check_setup is clean, apart from paths bounded by set_max_delay[expr {$spare_registers ? " and the spare registers" : ""}]"
}

# ----------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------

if {[catch {check_placement -verbose} message]} {
    fail placement "check_placement: $message"
} else {
    pass placement "check_placement is clean"
}

set unplaced 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        incr unplaced
    }
}
if {$unplaced} {
    fail placement "$unplaced instances are not placed"
}

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

set core     [$block getCoreArea]
set grid     [expr {int(round([[ord::get_db_tech] getManufacturingGrid]))}]
set placed_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend placed_macros $inst
    }
}

set macro_failures 0
foreach inst $placed_macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail macro "$name is [$inst getPlacementStatus], not fixed"
        incr macro_failures
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail macro "$name lies outside the core"
        incr macro_failures
    }
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
        fail macro "$name is off the manufacturing grid at ($x, $y)"
        incr macro_failures
    }
    foreach other $placed_macros {
        if {$other eq $inst || [$other getName] < $name} continue
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            fail macro "$name overlaps [$other getName]"
            incr macro_failures
        }
    }
}
if {[llength $placed_macros] == 0} {
    fail macro "no macro is placed"
} elseif {$macro_failures == 0} {
    pass macro "[llength $placed_macros] macros are fixed, on grid, inside the core and apart"
}

# ----------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------

set supply_failures 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            fail supply "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            incr supply_failures
        } elseif {[$net getSigType] ne $kind} {
            fail supply "[$inst getName]/[[$iterm getMTerm] getName] ($kind) is on [$net getName] ([$net getSigType])"
            incr supply_failures
        }
    }
}

set supply_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    incr supply_nets
    if {[llength [$net getSWires]] == 0} {
        fail supply "[$net getName] has no grid"
        incr supply_failures
    }
    if {[llength [$net getBTerms]] == 0} {
        fail supply "[$net getName] has no block pin"
        incr supply_failures
    }
}
if {$supply_nets < 2} {
    fail supply "$supply_nets supply nets, where power and ground are needed"
} elseif {$supply_failures == 0} {
    pass supply "every supply pin is on a net of its kind, and $supply_nets supply nets have a grid and pins"
}

# ----------------------------------------------------------------------
# Netlist for equivalence checking
# ----------------------------------------------------------------------

if {[info exists ::env(NETLIST_OUT)] && $::env(NETLIST_OUT) ne ""} {
    file mkdir [file dirname $::env(NETLIST_OUT)]
    write_verilog $::env(NETLIST_OUT)
}

if {$failures} {
    puts "placed design: $failures failures"
    exit 1
}
puts "placed design: all checks pass"
