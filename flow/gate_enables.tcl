# ----------------------------------------------------------------------
# gate_enables.tcl
# SRAM port gate enables at placement, less the gates' clock lead
# ----------------------------------------------------------------------

# The placement is timed with ideal clocks, where a gate's clock pin is not
# yet ahead of the registers that launch its enable. Each SRAM port gate's
# worst enable setup slack is therefore judged less an estimated lead of
# the gate's clock (GATE_LEAD_NS), against the placement goal.
source [file dirname [info script]]/common.tcl
source $config_dir/setup.tcl

load_stage place
estimate_parasitics -placement

set lead   $::env(GATE_LEAD_NS)
set goal   $::env(PLACEMENT_GOAL_NS)
set worst  ""
set gates  0
set failed 0
foreach gate [get_cells -hierarchical -filter "ref_name =~ *dlclkp*"] {
    set name   [get_full_name $gate]
    set output [get_nets -of_objects [get_pins $name/GCLK]]
    set sram   0
    foreach load [get_pins -of_objects $output -filter "direction == input"] {
        if {[string match sky130_sram_* [get_property [get_cells -of_objects $load] ref_name]]} {
            set sram 1
        }
    }
    if {!$sram} continue
    incr gates
    set paths [find_timing_paths -path_delay max -to [get_pins $name/GATE] -group_path_count 1]
    if {[llength $paths] == 0} {
        puts "FAIL gate enable: $name/GATE has no timed path"
        incr failed
        continue
    }
    set slack [expr {[[lindex $paths 0] slack] * 1e9}]
    set judged [expr {$slack - $lead}]
    puts [format "gate enable %-48s slack %+.3f ns, less the lead %+.3f ns" $name $slack $judged]
    if {$judged < -$goal} {
        incr failed
    }
    if {$worst eq "" || $judged < $worst} {
        set worst $judged
    }
}
if {$gates == 0} {
    puts "FAIL gate enables: no clock gate drives an SRAM clock pin"
    exit 1
}
puts [format "%s gate enables: %d SRAM port gates, worst %+.3f ns after a lead of %.2f ns, goal %+.3f ns or better" \
    [expr {$failed ? "FAIL" : "PASS"}] $gates $worst $lead [expr {-$goal}]]
if {$failed} {
    exit 1
}
