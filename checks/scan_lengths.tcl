# ----------------------------------------------------------------------
# scan_lengths.tcl
# Chain lengths from the stitch report, held to the netlist
# ----------------------------------------------------------------------

# Usage: tclsh scan_lengths.tcl CHAIN_REPORT NETLIST CHAINS
# Prints one plusarg per chain. Every scan register of the netlist must
# stand in exactly one chain, so the lengths must add up to their count.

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

# Registers of the netlist, statement by statement. A register whose
# clock and reset are both on nets that only tie cells drive is a spare,
# held in reset and kept out of the chains, and is counted apart.
set handle [open $netlist_file]
set text [read $handle]
close $handle
set tie_nets [dict create]
set flops {}
foreach statement [split [string map {";" \x01} $text] \x01] {
    if {![regexp {^\s*sky130_fd_sc_hd__(\w+)\s+(\S+)\s*\((.*)\)\s*$} $statement -> cell name body]} continue
    set pins [dict create]
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $body] {
        dict set pins $pin $net
    }
    if {[regexp {^conb_} $cell]} {
        foreach pin {HI LO} {
            if {[dict exists $pins $pin] && [dict get $pins $pin] ne ""} {
                dict set tie_nets [dict get $pins $pin] 1
            }
        }
    } elseif {[regexp {^s?e?df} $cell]} {
        lappend flops [list $cell $name $pins]
    }
}

set registers 0
set spares 0
foreach flop $flops {
    lassign $flop cell name pins
    if {[regexp {^se?df} $cell]} {
        incr registers
        continue
    }
    set tied 1
    foreach pin {CLK RESET_B} {
        if {![dict exists $pins $pin] || ![dict exists $tie_nets [dict get $pins $pin]]} {
            set tied 0
        }
    }
    if {!$tied} {
        fail "register without scan in $netlist_file: $cell $name"
    }
    incr spares
}
puts stderr "scan lengths: $spares registers with a tied clock and reset are spares outside the chains"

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
