# ----------------------------------------------------------------------
# floorplan.tcl
# Outline, macro columns, channels, pins and SRAM port clock gates of
# dfc_lp
# ----------------------------------------------------------------------

# The block's floorplan: its frozen outline, macro positions, bands, pin
# order and pin positions (specification, section 13)
source [file join [file dirname [info script]] .. dfc floorplan.tcl]

# ----------------------------------------------------------------------
# SRAM port clock gates
# ----------------------------------------------------------------------

# Every clock gate whose gated clock reaches an SRAM clock pin is kept in a
# region of its own in front of that pin, outside the macro's halo, found
# by query. A gate drives one pin. A layout of the frozen RTL has no such
# gate, and the script counts its SRAM clock pins as ungated.
proc pin_box {iterm} {
    set box [$iterm getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set sram_gates 0
set ungated    0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^clk[01]$} $pin]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "" || ![regexp {sdlclkp} [[$driver getMaster] getName]]} {
            incr ungated
            continue
        }
        set loads 0
        foreach other [$net getITerms] {
            if {![$other isOutputSignal]} { incr loads }
        }
        if {$loads != 1} {
            error "floorplan: the gate [clean_name $driver] drives $loads pins, not one SRAM clock pin"
        }

        # The side of the macro that the pin lies on
        lassign [pin_box $iterm] px0 py0 px1 py1
        set mbox [$inst getBBox]
        set mx0 [$mbox xMin]; set my0 [$mbox yMin]; set mx1 [$mbox xMax]; set my1 [$mbox yMax]
        set pcx [expr {($px0 + $px1) / 2}]
        set pcy [expr {($py0 + $py1) / 2}]
        set sides [list [list west [expr {$px0 - $mx0}]] [list east [expr {$mx1 - $px1}]] \
                        [list south [expr {$py0 - $my0}]] [list north [expr {$my1 - $py1}]]]
        set side [lindex [lsort -real -index 1 $sides] 0 0]
        set gap  [expr {round($macro_halo * $dbu)}]
        set size [expr {round($sram_gate_box * $dbu)}]
        set half [expr {$size / 2}]
        switch $side {
            west  { set box [list [expr {$mx0 - $gap - $size}] [expr {$pcy - $half}] [expr {$mx0 - $gap}] [expr {$pcy + $half}]] }
            east  { set box [list [expr {$mx1 + $gap}] [expr {$pcy - $half}] [expr {$mx1 + $gap + $size}] [expr {$pcy + $half}]] }
            south { set box [list [expr {$pcx - $half}] [expr {$my0 - $gap - $size}] [expr {$pcx + $half}] [expr {$my0 - $gap}]] }
            north { set box [list [expr {$pcx - $half}] [expr {$my1 + $gap}] [expr {$pcx + $half}] [expr {$my1 + $gap + $size}]] }
        }

        # The gate leaves any unit region for its own
        set old [$driver getGroup]
        if {$old ne "NULL"} {
            $old removeInst $driver
        }
        set region_name "sram_gate_[incr sram_gates]"
        set region [odb::dbRegion_create $block $region_name]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region {*}$box
        set group [odb::dbGroup_create $region $region_name]
        $group addInst $driver
        note [format "gate %-44s %-5s of %s/%s, region (%.1f %.1f) (%.1f %.1f)" [clean_name $driver] $side \
            [clean_name $inst] $pin {*}[lmap value $box {expr {double($value) / $dbu}}]]
    }
}
note "$sram_gates SRAM port clock gates, each in a region at its pin; $ungated SRAM clock pins on the tree itself"
