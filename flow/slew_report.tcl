# ----------------------------------------------------------------------
# slew_report.tcl
# Worst slew against its limit at one corner
# ----------------------------------------------------------------------

# Reads one layout, one corner's Liberty and extraction and the
# functional constraints, and writes the worst slew slack of the design,
# the largest slew at an SRAM input, and the buffers and inverters
# outside the clock trees. SIGNOFF_ROLE is set as the sign-off timer sets
# it, and the SRAM views are the flow's copies with the 0.5 ns limit.
set corner $::env(SLEW_REPORT_CORNER)

foreach liberty $::env(SLEW_REPORT_LIBERTY) {
    read_liberty $liberty
}
read_db $::env(SLEW_REPORT_ODB)
read_spef $::env(SLEW_REPORT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SLEW_REPORT_SDC)

# Constant ports are judged too, as at sign-off
unset_case_analysis [get_ports {scan_en test_mode}]

# Worst slack against the slew limits
set worst_slack 1e9
set worst_pin   ""
set worst_slew  0.0
set worst_limit 0.0
set sram_slew   0.0
set sram_pin    ""
foreach inst [get_cells *] {
    foreach pin [get_pins -of_objects $inst] {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            continue
        }
        if {[get_property $inst ref_name] in {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
            && [get_property $pin direction] eq "input" && $slew > $sram_slew} {
            set sram_slew $slew
            set sram_pin  [get_full_name $pin]
        }
    }
}
with_output_to_variable text { report_check_types -max_slew -digits 4 }
if {![regexp -line {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)} $text -> worst_pin worst_limit worst_slew worst_slack]} {
    puts "error: no slew line in the report"
    exit 1
}

# Buffers and inverters that drive no clock net
set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {__(buf|inv|clkbuf|clkinv|bufinv|dlygate|clkdlybuf)} $master]} {
        continue
    }
    set clock 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set clock 1
        }
    }
    if {!$clock} {
        incr buffers
    }
}

puts [format "%-14s worst slew %.3f ns at %s, limit %.3f ns, slack %.3f ns" \
    $corner $worst_slew $worst_pin $worst_limit $worst_slack]
puts [format "%-14s largest SRAM input slew %.3f ns at %s" $corner $sram_slew $sram_pin]
puts [format "%-14s buffers and inverters outside the clock trees %d" $corner $buffers]
