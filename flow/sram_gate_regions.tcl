# ----------------------------------------------------------------------
# sram_gate_regions.tcl
# Regions of the SRAM port clock gates at their pins
# ----------------------------------------------------------------------

# Sourced by a configuration's floorplan script after its macros are
# placed, with its settings and the procs note and clean_name in scope.

# Every clock gate whose gated clock reaches an SRAM clock pin is kept in a
# region of its own in front of that pin, outside the macro's halo, found
# by query, and no two squares overlap. A gate drives one pin. A layout of the frozen RTL has no such
# gate, and the script counts its SRAM clock pins as ungated.
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc pin_box {iterm} {
    set box [$iterm getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set sram_gates 0
set ungated    0
set gate_boxes {}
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

        # Squares of facing pins across a narrow channel would overlap, so
        # a square slides along its edge by whole squares until it is clear
        set step [expr {$side in {north south} ? [list $size 0] : [list 0 $size]}]
        set shifts {0 1 -1 2 -2}
        set placed 0
        foreach shift $shifts {
            set trial [list [expr {[lindex $box 0] + $shift * [lindex $step 0]}] \
                            [expr {[lindex $box 1] + $shift * [lindex $step 1]}] \
                            [expr {[lindex $box 2] + $shift * [lindex $step 0]}] \
                            [expr {[lindex $box 3] + $shift * [lindex $step 1]}]]
            set clear 1
            foreach other $gate_boxes {
                if {[overlaps $trial $other]} {
                    set clear 0
                }
            }
            if {$clear} {
                set box $trial
                set placed 1
                break
            }
        }
        if {!$placed} {
            error "floorplan: no free square for the gate of [clean_name $inst]/$pin"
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
        lappend gate_boxes $box
        note [format "gate %-44s %-5s of %s/%s, region (%.1f %.1f) (%.1f %.1f)" [clean_name $driver] $side \
            [clean_name $inst] $pin {*}[lmap value $box {expr {double($value) / $dbu}}]]
    }
}
note "$sram_gates SRAM port clock gates, each in a region at its pin; $ungated SRAM clock pins on the tree itself"

# A channel mouth's soft blockage leaves out every gate region that it
# overlaps, because the placer finds no room for a region inside one

set split_blockages 0
foreach gate_box $gate_boxes {
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} continue
        set bbox [$blockage getBBox]
        set outer [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
        if {![overlaps $outer $gate_box]} continue
        lassign $outer ox0 oy0 ox1 oy1
        lassign $gate_box gx0 gy0 gx1 gy1
        odb::dbBlockage_destroy $blockage
        set pieces [list \
            [list $ox0 $oy0 [expr {min($gx0, $ox1)}] $oy1] \
            [list [expr {max($gx1, $ox0)}] $oy0 $ox1 $oy1] \
            [list [expr {max($gx0, $ox0)}] $oy0 [expr {min($gx1, $ox1)}] [expr {min($gy0, $oy1)}]] \
            [list [expr {max($gx0, $ox0)}] [expr {max($gy1, $oy0)}] [expr {min($gx1, $ox1)}] $oy1]]
        foreach piece $pieces {
            lassign $piece px0 py0 px1 py1
            if {$px1 > $px0 && $py1 > $py0} {
                [odb::dbBlockage_create $block $px0 $py0 $px1 $py1] setSoft
            }
        }
        incr split_blockages
    }
}
note "$split_blockages channel-mouth blockages cut around gate regions"
