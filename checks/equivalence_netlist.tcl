# ----------------------------------------------------------------------
# equivalence_netlist.tcl
# Placed netlist without scan outputs for equivalence
# ----------------------------------------------------------------------

# Environment: CHECK_LEFS (technology first), PLACED_DEF, NETLIST_OUT.

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}

read_def $::env(PLACED_DEF)

# The chains are stitched after synthesis, so the scan outputs have no
# counterpart in the RTL. They become internal nets of this copy.
set netlist $::env(NETLIST_OUT)
write_verilog $netlist.full

set handle [open $netlist.full]
set text [read $handle]
close $handle

set header_end [string first ";" $text]
set header [string range $text 0 $header_end]
set body   [string range $text [expr {$header_end + 1}] end]

set edits [regsub {,\s*scan_out\)} $header ")" header]
incr edits [regsub {\mscan_out,\s*} $header "" header]
incr edits [regsub {\n\s*output \[8:0\] scan_out;} $body "\n wire \[8:0\] scan_out;" body]
if {$edits != 2} {
    puts "FAIL equivalence netlist: $edits edits for the scan outputs, where 2 are expected"
    exit 1
}

set handle [open $netlist w]
puts -nonewline $handle "$header$body"
close $handle
file delete $netlist.full
