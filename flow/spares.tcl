# ----------------------------------------------------------------------
# spares.tcl
# Spare cell groups, placed after global placement
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc to_um {value} {
    expr {double($value) / $::dbu}
}

# ----------------------------------------------------------------------
# Logic and macros
# ----------------------------------------------------------------------

set plan_dir   [stage_dir place]
set cells_file $plan_dir/spare_cells.tsv
set macro_file $plan_dir/spare_macros.tsv
set cell_area  0.0

set handle [open $cells_file w]
set macros [open $macro_file w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        puts $macros [format "%.3f %.3f %.3f %.3f" \
            [expr {[to_um [$box xMin]] - $macro_halo}] [expr {[to_um [$box yMin]] - $macro_halo}] \
            [expr {[to_um [$box xMax]] + $macro_halo}] [expr {[to_um [$box yMax]] + $macro_halo}]]
        continue
    }
    if {[$master getType] ne "CORE"} continue
    set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    puts $handle [format "%s %.3f %.3f %.3f" [$inst getName] \
        [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]] $area]
}
close $handle
close $macros

# ----------------------------------------------------------------------
# Number of groups
# ----------------------------------------------------------------------

# The share counts against the cells that the final layout is expected
# to hold: those placed now, which global placement has already grown,
# and what the clock tree and the later repairs add
set group_area 0.0
set group_cells 1
foreach {name count} [concat $spare_mix [list $spare_tie 1]] {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no master $name"
    }
    set group_area [expr {$group_area + $count * [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}
foreach {name count} $spare_mix {
    incr group_cells $count
}
set final_area [expr {$cell_area * (1.0 + $spare_later_growth)}]
set groups     [expr {round($spare_share * $final_area / $group_area)}]
set max_groups [expr {int([lindex $spare_share_limits 1] * $final_area / $group_area)}]
puts [format "spares: %d cells of %.1f um2 in a group, %d groups for %.1f%% of %.0f um2 (%.0f um2 placed), at most %d" \
    $group_cells $group_area $groups [expr {100.0 * $spare_share}] $final_area $cell_area $max_groups]

# ----------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------

# The plan keeps an allowance for legalization and for the cells that
# later stages add
set core [$block getCoreArea]
set plan_file $plan_dir/spare_groups.tsv
puts [exec python3 [file join [file dirname [info script]] spare_plan.py] \
    --cells $cells_file --macros $macro_file \
    --core [to_um [$core xMin]] [to_um [$core yMin]] [to_um [$core xMax]] [to_um [$core yMax]] \
    --groups $groups --max-groups $max_groups --reach $spare_reach --plan-reach [expr {$spare_reach - $spare_allowance}] \
    --out $plan_file --bands $plan_dir/spare_bands.tsv]

# ----------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------

# Each group stands in two rows around its place, tie first. Every input
# is on the tie's low output, which holds the flop in reset with its
# clock low, and every output is left open. Gates and tie nets are kept
# from repair. The flop is left free, because the tree builder stops at
# a flop that it may not touch.
set row_height [to_um [[[lindex [$block getRows] 0] getSite] getHeight]]
set channel [open $plan_file]
set record  [open $plan_dir/spares.tsv w]
puts $record "# group\tband\tx_um\ty_um\tcells"
set created 0
while {[gets $channel line] >= 0} {
    if {[string index $line 0] eq "#"} continue
    lassign [split $line \t] group band x y
    set net [odb::dbNet_create $block spare_${group}_lo]

    set members {}
    foreach {name count} [concat [list $spare_tie 1] $spare_mix] {
        set master [$db findMaster $name]
        set short [string map {sky130_fd_sc_hd__ ""} $name]
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master spare_${group}_${short}_${index}]
            foreach iterm [$inst getITerms] {
                set pin [$iterm getMTerm]
                if {[$pin getSigType] in {POWER GROUND}} continue
                if {$name eq $spare_tie} {
                    if {[$pin getName] eq "LO"} {
                        $iterm connect $net
                    }
                } elseif {[$pin getIoType] eq "INPUT"} {
                    $iterm connect $net
                }
            }
            if {[$master getName] ni $spare_free_masters} {
                $inst setDoNotTouch 1
            }
            lappend members $inst
            incr created
        }
    }

    $net setDoNotTouch 1

    # Two rows, each half the group's width, centred on the place
    set width 0.0
    foreach inst $members {
        set width [expr {$width + [to_um [[$inst getMaster] getWidth]]}]
    }
    set left [expr {$x - $width / 4.0}]
    set offset 0.0
    set row 0
    foreach inst $members {
        if {$row == 0 && $offset >= $width / 2.0} {
            set row 1
            set offset 0.0
        }
        $inst setLocation [expr {round(($left + $offset) * $dbu)}] [expr {round(($y + $row * $row_height) * $dbu)}]
        $inst setPlacementStatus PLACED
        set offset [expr {$offset + [to_um [[$inst getMaster] getWidth]]}]
    }
    puts $record [join [list $group $band $x $y [llength $members]] \t]
}
close $channel
close $record
global_connect
puts "spares: $created cells placed"
