# ----------------------------------------------------------------------
# report.tcl
# Timing, design rule and area reports of a stage
# ----------------------------------------------------------------------

proc report_stage {stage} {
    set dir [stage_dir $stage]

    # Setup at the slow corner, hold at both
    report_checks -path_delay max -corner slow -group_path_count 20 \
        -fields {slew capacitance fanout} -digits 3 > $dir/setup.rpt
    report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 > $dir/hold.rpt
    free_constant_ports
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/design_rules.rpt
    restore_constraints

    set setup_wns [worst_slack -corner slow -max]
    set setup_tns [total_negative_slack -corner slow -max]
    set hold_slow [worst_slack -corner slow -min]
    set hold_fast [worst_slack -corner fast -min]

    set handle [open $dir/summary.rpt w]
    foreach {label value} [list \
        "setup WNS at slow (ns)" [format %.3f $setup_wns] \
        "setup TNS at slow (ns)" [format %.3f $setup_tns] \
        "hold WNS at slow (ns)"  [format %.3f $hold_slow] \
        "hold WNS at fast (ns)"  [format %.3f $hold_fast]] {
        puts $handle [format "%-28s %s" $label $value]
        puts [format "%-28s %s" $label $value]
    }
    with_output_to_variable area { report_design_area }
    puts $handle $area
    close $handle
}

# Latency of every SRAM clock pin against the mean of the registers of
# its clock, at the slow corner
proc report_clock_balance {stage} {
    set dir [stage_dir $stage]
    report_clock_latency -digits 3 > $dir/clock_latency.rpt
    report_clock_skew -digits 3 > $dir/clock_skew.rpt

    set handle [open $dir/clock_balance.rpt w]
    set means [dict create]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        dict set means $name [mean_clock_arrival $name slow]
        puts $handle [format "%-44s %8.3f ns" "$name registers, mean latency" [dict get $means $name]]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin {clk0 clk1} {
            set full "[$inst getName]/$pin"
            with_output_to_variable text [list report_arrival -scene slow -digits 3 [get_pins $full]]
            if {![regexp {\((\S+) \^\) r ([-\d.]+):([-\d.]+)} $text -> clock early late]} {
                puts $handle [format "%-44s no arrival" $full]
                continue
            }
            set latency [expr {($early + $late) / 2.0}]
            puts $handle [format "%-44s %8.3f ns  %+7.3f ns from the mean of %s" \
                [string map {\\ ""} $full] $latency [expr {$latency - [dict get $means $clock]}] $clock]
        }
    }
    close $handle

    set channel [open $dir/clock_balance.rpt]
    puts [read $channel]
    close $channel
}

# Standard cells by class after a step, so that a stage's log tells which
# step added them. Fill, taps and macros are left out.
proc cell_class {name master} {
    set base [lindex [split $name .] end]
    foreach {pattern class} {
        {^spare_\d+_}                      spare
        {^clkbuf_|^clkinv_|^clkload}       clock_tree
        {^hold\d+$}                        hold
        {^ANTENNA|^antbuf|^antload}        antenna
        {^input\d|^output\d}               port_buffer
        {^load_slew|^max_cap|^max_length|^wire\d|^fanout} design_rule
        {^rebuffer|^split|^gate_clone|^clone} timing
    } {
        if {[regexp $pattern $base]} {
            return $class
        }
    }
    if {[string match *conb_1 $master]} {
        return tie
    }
    return netlist
}

proc record_cells {stage step} {
    set counts [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {fill|tapvpwrvgnd|decap} [$master getName]]} continue
        dict incr counts [cell_class [$inst getName] [$master getName]]
    }
    set handle [open [stage_dir $stage]/cells.tsv a]
    dict for {class count} $counts {
        puts $handle "$stage\t$step\t$class\t$count"
    }
    close $handle
}
