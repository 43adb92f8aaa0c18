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
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/design_rules.rpt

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
    puts $handle [with_output_to_variable area { report_design_area }]
    close $handle
}
