# ----------------------------------------------------------------------
# clock_dump.tcl
# Table of every clock tree node with place and arrival
# ----------------------------------------------------------------------

# One row for each load of a clock net (tree buffer, clock gate, register
# or SRAM clock pin) and one for each clock port. The arrival and slew
# are those at the load's input pin, at the corner of the Liberty read,
# with the derates off as in the block's clock tree check.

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
unset_timing_derate

if {$::env(CLOCK_TREE_SPEF) ne ""} {
    read_spef $::env(CLOCK_TREE_SPEF)
} else {
    source $::env(CLOCK_TREE_RC)
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc driver_name {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return "port:[$bterm getName]"
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    return ""
}

proc pin_value {name property} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        return ""
    }
    set value [get_property $pin $property]
    if {![string is double -strict $value]} {
        return ""
    }
    format %.4f $value
}

set handle [open $::env(CLOCK_DEPTH_TABLE) w]
puts $handle [join {name master kind pin x y driver net arrival slew} \t]

# ----------------------------------------------------------------------
# Loads of the clock nets
# ----------------------------------------------------------------------

set rows 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [driver_name $net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if {[regexp {dlclkp} $master]} {
            if {$pin ne "CLK"} {
                continue
            }
            set kind gate
        } elseif {[regexp {__(clk)?(buf|inv|dlybuf|bufinv|bufbuf|dlygate)} $master]} {
            set kind buffer
        } elseif {[regexp {diode} $master]} {
            continue
        } else {
            set kind sink
        }
        set box  [$iterm getBBox]
        set full "[$inst getName]/$pin"
        puts $handle [join [list [$inst getName] $master $kind $pin \
            [format %.1f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]] \
            [format %.1f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
            $driver [$net getName] [pin_value $full arrival_max_rise] [pin_value $full slew_max]] \t]
        incr rows
    }
}

# ----------------------------------------------------------------------
# Clock ports
# ----------------------------------------------------------------------

foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
    }
    lassign [$bterm getFirstPinLocation] placed x y
    puts $handle [join [list "port:[$bterm getName]" port port "" \
        [format %.1f [expr {double($x) / $dbu}]] [format %.1f [expr {double($y) / $dbu}]] \
        "" [$net getName] "" ""] \t]
}
close $handle

if {$rows == 0} {
    puts "FAIL clock dump: no clock net found in $::env(CLOCK_TREE_DEF)"
    exit 1
}
puts "clock dump: $rows loads of clock nets"
