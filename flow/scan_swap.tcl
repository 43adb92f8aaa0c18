# ----------------------------------------------------------------------
# scan_swap.tcl
# Replace every flip-flop by its scan twin
# ----------------------------------------------------------------------

# The kit has a scan twin for every flop (dfrtp to sdfrtp, edfxtp to
# sedfxtp). The twin keeps the name, nets and region of the flop. Its scan enable
# goes to the scan enable port and its scan data stays open until the
# chains are stitched after placement.
set block   [ord::get_db_block]
set db      [ord::get_db]
set enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable_port]
    [$block findBTerm $scan_enable_port] connect $enable_net
}

set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sky130_fd_sc_hd__(e?df\w+)$} [$master getName] -> base]} continue
    set twin [$db findMaster sky130_fd_sc_hd__s$base]
    if {$twin eq "NULL"} {
        error "scan_swap: [$master getName] has no scan twin"
    }

    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $enable_net
    if {$group ne "NULL"} {
        $group addInst $scan
    }
    if {$status ne "NONE"} {
        $scan setLocation {*}$location
        $scan setPlacementStatus $status
    }
    incr swapped
}
puts "scan_swap: $swapped flops replaced by their scan twins"
