# ----------------------------------------------------------------------
# sram_paths.tcl
# Slack of the SRAM paths at one corner
# ----------------------------------------------------------------------

# Reads one layout, one corner's Liberty and extraction and one mode's
# constraints, and lists the worst setup and hold slack into and out of
# every SRAM pin group, and into the enable of a clock gate that drives an
# SRAM clock pin. SIGNOFF_ROLE is set as the sign-off timer sets it.
set odb     $::env(SRAM_PATHS_ODB)
set spef    $::env(SRAM_PATHS_SPEF)
set sdc     $::env(SRAM_PATHS_SDC)
set report  $::env(SRAM_PATHS_REPORT)

foreach liberty $::env(SRAM_PATHS_LIBERTY) {
    read_liberty $liberty
}
read_db $odb
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc

# Pin groups of each macro
set groups {
    addr0  {addr0[*]}  addr1 {addr1[*]}  din0 {din0[*]}  wmask0 {wmask0[*]}
    csb0   csb0        csb1  csb1        web0 web0
}
set outputs {dout0 {dout0[*]} dout1 {dout1[*]}}

proc worst {kind args} {
    set paths [find_timing_paths -path_delay $kind -group_path_count 1 {*}$args]
    if {[llength $paths] == 0} {
        return "none"
    }
    return [format %.3f [expr {[[lindex $paths 0] slack] * 1e9}]]
}

set handle [open $report w]
puts $handle [format "%-46s %-8s %9s %9s" macro pins setup_ns hold_ns]
foreach inst [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] {
    set name [get_full_name $inst]
    foreach {label pattern} $groups {
        set pins [get_pins -quiet $name/$pattern]
        if {[llength $pins] == 0} continue
        puts $handle [format "%-46s %-8s %9s %9s" $name "to $label" \
            [worst max -to $pins] [worst min -to $pins]]
    }
    # The clock gate of each port, where a gate drives the pin
    foreach port {0 1} {
        set net [get_nets -quiet -of_objects [get_pins -quiet $name/clk$port]]
        if {[llength $net] == 0} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set gate [get_cells -of_objects $driver]
            if {![string match *dlclkp* [get_property $gate ref_name]]} continue
            set enable [get_pins [get_full_name $gate]/GATE]
            puts $handle [format "%-46s %-8s %9s %9s" $name "to gate$port" \
                [worst max -to $enable] [worst min -to $enable]]
        }
    }
    foreach {label pattern} $outputs {
        set pins [get_pins -quiet $name/$pattern]
        if {[llength $pins] == 0} continue
        puts $handle [format "%-46s %-8s %9s %9s" $name "from $label" \
            [worst max -through $pins] [worst min -through $pins]]
    }
}
close $handle
