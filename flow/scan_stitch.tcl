# ----------------------------------------------------------------------
# scan_stitch.tcl
# Stitch the scan chains by location
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc master_name {inst} {
    [$inst getMaster] getName
}

proc pass_through {inst} {
    regexp {__(buf|inv|clkbuf|clkinv|clkinvlp|bufinv|bufbuf)_\d+$} [master_name $inst]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc input_port_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [$bterm getName]
        }
    }
    return ""
}

# The clock port behind a register, through buffers and clock gates
proc clock_source {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set port [input_port_of $net]
        if {$port ne ""} {
            return $port
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[regexp {dlclkp} [master_name $inst]]} {
            set iterm [$inst findITerm CLK]
        } elseif {[pass_through $inst]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

# What drives a data pin, through buffers: a register, a port or logic
proc data_source {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return {}
        }
        set port [input_port_of $net]
        if {$port ne ""} {
            return [list port $port]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        if {[pass_through $inst]} {
            set iterm [$inst findITerm A]
        } elseif {[regexp {__s?e?df} [master_name $inst]]} {
            return [list register [$inst getName]]
        } else {
            return {}
        }
    }
    return {}
}

proc ensure_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $iterm connect $net
    }
    return $net
}

# ----------------------------------------------------------------------
# Registers by clock domain
# ----------------------------------------------------------------------

set domain [dict create]
set members [dict create]
foreach inst [$block getInsts] {
    if {![regexp {__s(e?)df} [master_name $inst]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
        set clock_pin [$inst findITerm CLK_N]
    }
    set port [clock_source $clock_pin]
    if {$port ni $scan_chain_clocks} {
        error "scan_stitch: [$inst getName] is clocked from '$port', which no chain takes"
    }
    dict set domain [$inst getName] $port
    dict lappend members $port $inst
}

# A first synchronizer stage samples an asynchronous port or a register
# of the other clock. It must never end a chain, where its output would
# reach a scan output port.
proc first_stage {inst} {
    lassign [data_source [$inst findITerm D]] kind name
    if {$kind eq "port"} {
        return [expr {$name in $::asynchronous_ports}]
    }
    if {$kind eq "register"} {
        return [expr {[dict get $::domain $name] ne [dict get $::domain [$inst getName]]}]
    }
    return 0
}

proc has_reset {inst} {
    expr {[$inst findITerm RESET_B] ne "NULL" || [$inst findITerm SET_B] ne "NULL"}
}

# ----------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------

# Serpentine over strips of the die, west to east then back, from the
# south edge up. The chains of one clock are cut from it in equal runs.
proc serpentine {insts} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set strip [expr {int($y / ($::scan_row_height * $::dbu))}]
        set along [expr {$strip % 2 ? -$x : $x}]
        lappend keyed [list $strip $along $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

set chains {}
dict for {clock insts} $members {
    set count [llength [lsearch -all $scan_chain_clocks $clock]]
    set ordered [serpentine $insts]
    set size [expr {double([llength $ordered]) / $count}]
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {int(round($part * $size))}]
        set last  [expr {int(round(($part + 1) * $size)) - 1}]
        dict lappend chains $clock [lrange $ordered $first $last]
    }
}

# A chain can run through registers that all lack a reset, such as the
# association's window. It then takes the nearest register that may end
# a chain from the next chain of its clock, or else from the one before,
# so that every scan output is known after a functional reset.
proc may_end {inst} {
    expr {![first_stage $inst] && [has_reset $inst]}
}

dict for {clock clock_chains} $chains {
    for {set part 0} {$part < [llength $clock_chains]} {incr part} {
        set chain [lindex $clock_chains $part]
        if {[llength [lmap inst $chain {if {[may_end $inst]} {set inst} else continue}]]} continue
        set moved 0
        foreach {neighbour direction} [list [expr {$part + 1}] 1 [expr {$part - 1}] -1] {
            if {$neighbour < 0 || $neighbour >= [llength $clock_chains]} continue
            set other [lindex $clock_chains $neighbour]
            set indices [expr {$direction > 0 ? [lsearch -all $other *] : [lreverse [lsearch -all $other *]]}]
            foreach index $indices {
                set inst [lindex $other $index]
                if {[may_end $inst]} {
                    lset clock_chains $neighbour [lreplace $other $index $index]
                    lset clock_chains $part [concat $chain [list $inst]]
                    puts "scan_stitch: chain part $part of $clock takes [$inst getName] to end on a reset register"
                    set moved 1
                    break
                }
            }
            if {$moved} break
        }
    }
    dict set chains $clock $clock_chains
}

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------

set taken [dict create]
set chain_index 0
foreach clock $scan_chain_clocks {
    dict incr taken $clock
    set chain [lindex [dict get $chains $clock] [expr {[dict get $taken $clock] - 1}]]
    if {[llength $chain] == 0} {
        error "scan_stitch: chain $chain_index on $clock holds no register"
    }

    # The last register that is no first stage and has a reset moves to
    # the end, so that the scan output is known after a functional reset
    set last [expr {[llength $chain] - 1}]
    while {$last >= 0 && ([first_stage [lindex $chain $last]] || ![has_reset [lindex $chain $last]])} {
        incr last -1
    }
    if {$last < 0} {
        error "scan_stitch: chain $chain_index holds no register with a reset that may end it"
    }
    set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

    set input [$block findBTerm "scan_in\[$chain_index\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain_index\]"]
        $input connect $net
    }
    foreach inst $chain {
        [$inst findITerm SCD] connect $net
        set net [ensure_net [$inst findITerm Q] "scan_chain_${chain_index}_[$inst getName]"]
    }

    # The scan output leaves its tie-off for the last register
    set output [$block findBTerm "scan_out\[$chain_index\]"]
    set old [$output getNet]
    $output disconnect
    $output connect $net
    if {$old ne "NULL"} {
        lappend dropped_nets $old
    }

    puts [format "scan_stitch: chain %d on %-10s %5d registers" $chain_index $clock [llength $chain]]
    incr chain_index
}

# ----------------------------------------------------------------------
# Tie-offs left without a load
# ----------------------------------------------------------------------

set removed 0
while {[info exists dropped_nets] && [llength $dropped_nets]} {
    set net [lindex $dropped_nets 0]
    set dropped_nets [lrange $dropped_nets 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads || [llength [$net getBTerms]]} continue
    set driver [driver_of $net]
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        continue
    }
    set inst [$driver getInst]
    set outputs_used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
            set outputs_used 1
        }
    }
    if {$outputs_used} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend dropped_nets [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
}
puts "scan_stitch: $removed tie-off cells removed"
