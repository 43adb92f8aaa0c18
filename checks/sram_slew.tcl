# ----------------------------------------------------------------------
# sram_slew.tcl
# Largest slew at every SRAM input pin of a final layout at one corner
# ----------------------------------------------------------------------

# Reads the final DEF, one corner's Liberty and extraction and the
# functional constraints, and measures the slew at every input pin of
# every SRAM macro: address, data, mask, selects, write enables and
# clocks. It fails when a pin's slew exceeds SRAM_SLEW_LIMIT, when a pin
# has no slew, when an input pin of a macro is left unconnected, or when
# the design holds no macro. SRAM_SLEW_FAULT_LOAD, for the planted fault
# alone, connects that many more cell inputs to the net of the first
# address pin of the first macro.

set corner $::env(SRAM_SLEW_CORNER)
set limit  $::env(SRAM_SLEW_LIMIT)
set failures 0

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
foreach liberty $::env(SRAM_SLEW_LIBERTY) {
    read_liberty $liberty
}
read_def $::env(SRAM_SLEW_DEF)
set ::clock_tree_built 1
read_sdc $::env(SRAM_SLEW_SDC)
set_propagated_clock [all_clocks]

# Constant ports are judged too, as at sign-off
unset_case_analysis [get_ports {scan_en test_mode}]

# Macros are the block instances of the layout, with the count of input
# pins that their LEF gives
array set master_inputs {}
set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    incr macro_count
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
            incr count
        }
    }
    set master_inputs([$master getName]) $count
}
if {$macro_count == 0} {
    fail "sram slew: $corner no macro in [file tail $::env(SRAM_SLEW_DEF)]"
}
set macros {}
foreach inst [get_cells *] {
    if {[info exists master_inputs([get_property $inst ref_name])]} {
        lappend macros $inst
    }
}
if {[llength $macros] != $macro_count} {
    fail "sram slew: $corner the timer finds [llength $macros] of $macro_count macros"
}

if {[info exists ::env(SRAM_SLEW_FAULT_LOAD)] && $::env(SRAM_SLEW_FAULT_LOAD) ne ""} {
    set fault_pin ""
    foreach pin [get_pins -of_objects [lindex $macros 0]] {
        if {[get_property $pin lib_pin_name] eq "addr0\[0\]"} {
            set fault_pin $pin
        }
    }
    set fault_net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $fault_pin]]]
    set load_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
    for {set k 0} {$k < $::env(SRAM_SLEW_FAULT_LOAD)} {incr k} {
        set load [odb::dbInst_create [ord::get_db_block] $load_master sram_slew_fault_load_$k]
        [$load findITerm A] connect $fault_net
    }
    puts "planted fault: $::env(SRAM_SLEW_FAULT_LOAD) inputs of sky130_fd_sc_hd__clkbuf_16 on [$fault_net getName], the net of [get_full_name $fault_pin]"
}

# The extraction is read after the planted fault, so that its loads join
# the net's parasitics
read_spef $::env(SRAM_SLEW_SPEF)

# Largest slew by pin class (the pin's name without its bit) over all
# macros, and the largest of all
set pins     0
set worst    0.0
set worst_at ""
array set class_worst {}
array set class_pins  {}
foreach inst $macros {
    set name  [get_full_name $inst]
    set found 0
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set pin_name [get_property $pin lib_pin_name]
        if {[regexp {^(vccd1|vssd1|vdd|vss|gnd)} $pin_name]} {
            continue
        }
        incr found
        if {[llength [get_nets -quiet -of_objects $pin]] == 0} {
            fail "sram slew: $corner $name/$pin_name is unconnected"
            continue
        }
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            fail "sram slew: $corner $name/$pin_name has no slew ($slew)"
            continue
        }
        incr pins
        regsub {\[\d+\]$} $pin_name {} class
        if {![info exists class_worst($class)] || $slew > [lindex $class_worst($class) 0]} {
            set class_worst($class) [list $slew $name/$pin_name]
        }
        incr class_pins($class)
        if {$slew > $worst} {
            set worst    $slew
            set worst_at $name/$pin_name
        }
        if {$slew > $limit} {
            fail [format "sram slew: %s %s/%s %.3f ns over the %.3f ns limit" $corner $name $pin_name $slew $limit]
        }
    }
    set expected $master_inputs([get_property $inst ref_name])
    if {$found != $expected} {
        fail "sram slew: $corner $name has $found input pins in the timer, $expected in its LEF"
    }
}

foreach class [lsort [array names class_worst]] {
    lassign $class_worst($class) slew at
    puts [format "sram slew: %-13s %-7s %4d pins, largest %.3f ns at %s" $corner $class $class_pins($class) $slew $at]
}
puts [format "sram slew: %s %d input pins of %d macros, largest %.3f ns at %s, limit %.3f ns" \
    $corner $pins $macro_count $worst $worst_at $limit]
if {$failures == 0} {
    puts "PASS sram slew: $corner every SRAM input within [format %.3f $limit] ns"
} else {
    puts "FAIL sram slew: $corner $failures failures"
    exit 1
}
