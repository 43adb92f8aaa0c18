# ----------------------------------------------------------------------
# equivalence_netlist.tcl
# Placed netlist without scan outputs for equivalence
# ----------------------------------------------------------------------

# Environment: PLACED_DEF, NETLIST_OUT.

set kit     $::env(PDK_ROOT)/sky130A/libs.ref
set sram    $kit/sky130_sram_macros

read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_lef $sram/lef/$macro.lef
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
