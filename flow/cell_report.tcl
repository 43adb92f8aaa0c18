# ----------------------------------------------------------------------
# cell_report.tcl
# Cell count and kit-update banned cells
# ----------------------------------------------------------------------

# Usage: tclsh flow/cell_report.tcl NETLIST.v

set netlist [lindex $argv 0]
set channel [open $netlist]
set text [read $channel]
close $channel

# Instances of library cells
set counts [dict create]
foreach {line master} [regexp -all -inline -line {^\s*(sky130_\w+)\s+\S+\s*\(} $text] {
    dict incr counts $master
}
if {[dict size $counts] == 0} {
    puts stderr "cell_report: no library cell found in $netlist"
    exit 1
}

# Cell classes
set cells   0
set macros  0
set flops   0
set gates   0
foreach {master count} $counts {
    if {[string match sky130_sram_* $master]} {
        incr macros $count
        continue
    }
    incr cells $count
    if {[regexp {__s?e?df} $master]} {
        incr flops $count
    }
    if {[regexp {__s?dlclkp} $master]} {
        incr gates $count
    }
}

# Kit-update ban and the changes that each banned cell implies
set banned {
    mux4      {__mux4_}      4
    xor3      {__xor3_}      3
    xnor3     {__xnor3_}     3
    dlygate   {__dlygate4sd1_} 1
}
set changes 0
set banned_total 0
set lines {}
foreach {kind pattern weight} $banned {
    set found 0
    foreach {master count} $counts {
        if {[regexp $pattern $master]} {
            incr found $count
        }
    }
    incr banned_total $found
    incr changes [expr {$found * $weight}]
    lappend lines [format "  %-10s %7d  x %d" $kind $found $weight]
}
set limit [expr {0.06 * $cells}]
set share [expr {$cells ? 100.0 * $changes / $cells : 0.0}]

puts [format "%-28s %s" "netlist" $netlist]
puts [format "%-28s %7d" "standard cells" $cells]
puts [format "%-28s %7d" "flip-flops" $flops]
puts [format "%-28s %7d" "clock gates" $gates]
puts [format "%-28s %7d" "macros" $macros]
puts "banned by the kit update (count, changes each)"
puts [join $lines \n]
puts [format "%-28s %7d" "banned cells" $banned_total]
puts [format "%-28s %7d  (%.2f%% of cells, limit 6%% = %d)" "projected ECO changes" $changes $share [expr {int($limit)}]]
puts [format "%-28s %s" "ECO projection" [expr {$changes > $limit ? "over the limit" : "within the limit"}]]
