# ----------------------------------------------------------------------
# scan_lengths.tcl
# Chain lengths from the stitch report, held to the netlist
# ----------------------------------------------------------------------

# Usage: tclsh scan_lengths.tcl CHAIN_REPORT NETLIST CHAINS
# Prints one plusarg per chain. Every register of the netlist must stand
# in exactly one chain, so the lengths must add up to its register count.

lassign $argv report_file netlist_file chain_count

proc fail {message} {
    puts stderr "FAIL scan lengths: $message"
    exit 1
}

foreach file [list $report_file $netlist_file] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

# Stitch report
set handle [open $report_file]
set lengths [dict create]
while {[gets $handle line] >= 0} {
    if {[regexp {scan_stitch: chain +(\d+) on +(\S+) +(\d+) registers} $line -> chain clock length]} {
        if {[dict exists $lengths $chain]} {
            fail "chain $chain is reported twice in $report_file"
        }
        dict set lengths $chain $length
    }
}
close $handle

if {[dict size $lengths] != $chain_count} {
    fail "$report_file reports [dict size $lengths] chains, not $chain_count"
}

# Registers of the netlist
set handle [open $netlist_file]
set registers 0
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*sky130_fd_sc_hd__(\w+)\s} $line -> cell]} {
        if {[regexp {^s?e?df} $cell]} {
            if {![regexp {^se?df} $cell]} {
                fail "register without scan in $netlist_file: $line"
            }
            incr registers
        }
    }
}
close $handle

set total 0
set plusargs {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {![dict exists $lengths $chain]} {
        fail "chain $chain is missing from $report_file"
    }
    incr total [dict get $lengths $chain]
    lappend plusargs "+chain$chain=[dict get $lengths $chain]"
}

if {$total != $registers} {
    fail "the chains hold $total registers and the netlist $registers"
}
puts [join $plusargs " "]
