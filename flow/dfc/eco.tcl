# ----------------------------------------------------------------------
# eco.tcl
# Kit-update ECO on the frozen routed design
# ----------------------------------------------------------------------

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/../report.tcl
source [file dirname [info script]]/setup.tcl

set kit_dir $::env(ECO_KIT)

# ----------------------------------------------------------------------
# Frozen design on the updated kit
# ----------------------------------------------------------------------

read_libraries
read_def $::env(ECO_START_DEF)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $kit_dir/setRC.tcl

set channel [open $kit_dir/dont_use.txt]
set banned_patterns [split [string trim [read $channel]]]
close $channel
set_dont_use [concat $::env(FLOW_DONT_USE) $banned_patterns]
set_layers
set_placement_padding -masters $tie_cell -left 1 -right 1

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^(VGND|VNB|vssd1)$} -ground

# ----------------------------------------------------------------------
# Frozen state
# ----------------------------------------------------------------------

proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc instance_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Fill is taken out for the edits and put back with the same masters
set fill_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lappend fill_masters [[$inst getMaster] getName]
    }
}
set fill_masters [lsort -unique $fill_masters]
remove_fillers

set frozen_state [dict create]
set frozen_status [dict create]
foreach inst [$block getInsts] {
    dict set frozen_state [$inst getName] [instance_state $inst]
    dict set frozen_status [$inst getName] [$inst getPlacementStatus]
}
set frozen_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set frozen_nets [$net getName] [net_signature $net]
    }
}

# The clock tree is part of the frozen design, so repair may not touch
# its buffers or nets.
set clock_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        $net setDoNotTouch 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                [$iterm getInst] setDoNotTouch 1
            }
        }
        incr clock_nets
    }
}
puts "ECO: [dict size $frozen_state] instances, $clock_nets clock nets held"

global_route -start_incremental

# ----------------------------------------------------------------------
# Banned cell swap
# ----------------------------------------------------------------------

proc add_cell {name master_name x y orient} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "ECO: no master $master_name"
    }
    set inst [odb::dbInst_create $::block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc add_net {name} {
    return [odb::dbNet_create $::block $name]
}

proc pin_net {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

# A pin that was left open on the banned cell stays open
proc join_pin {inst pin net} {
    if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
    }
}

# Drive of the output stage follows the banned cell's
proc drive {master_name} {
    regexp {_(\d+)$} $master_name -> strength
    return $strength
}

set swapped [dict create mux4 0 xor3 0 xnor3 0 dlygate4sd1 0]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set banned 0
    foreach pattern $banned_patterns {
        if {[string match $pattern $master_name]} {
            set banned 1
        }
    }
    if {!$banned} {
        continue
    }

    set name [$inst getName]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set width [[$inst getMaster] getWidth]
    set strength [drive $master_name]

    switch -regexp -matchvar kind -- $master_name {
        {__(mux4)_} {
            # Two first-level mux2 on S0, then one on S1
            set low  [add_net ${name}_eco_low]
            set high [add_net ${name}_eco_high]
            set first  [add_cell ${name}_eco_m0 sky130_fd_sc_hd__mux2_1 $x $y $orient]
            set second [add_cell ${name}_eco_m1 sky130_fd_sc_hd__mux2_1 [expr {$x + $width / 3}] $y $orient]
            set last   [add_cell ${name}_eco_m2 sky130_fd_sc_hd__mux2_$strength [expr {$x + 2 * $width / 3}] $y $orient]
            join_pin $first  A0 [pin_net $inst A0]
            join_pin $first  A1 [pin_net $inst A1]
            join_pin $first  S  [pin_net $inst S0]
            join_pin $first  X  $low
            join_pin $second A0 [pin_net $inst A2]
            join_pin $second A1 [pin_net $inst A3]
            join_pin $second S  [pin_net $inst S0]
            join_pin $second X  $high
            join_pin $last   A0 $low
            join_pin $last   A1 $high
            join_pin $last   S  [pin_net $inst S1]
            join_pin $last   X  [pin_net $inst X]
        }
        {__(x(n?)or3)_} {
            # A and B first, so that C keeps the shorter path
            set partial [add_net ${name}_eco_ab]
            set first [add_cell ${name}_eco_x0 sky130_fd_sc_hd__xor2_1 $x $y $orient]
            join_pin $first A [pin_net $inst A]
            join_pin $first B [pin_net $inst B]
            join_pin $first X $partial
            if {[lindex $kind 1] eq "xnor3"} {
                set last [add_cell ${name}_eco_x1 sky130_fd_sc_hd__xnor2_$strength [expr {$x + $width / 2}] $y $orient]
                join_pin $last Y [pin_net $inst X]
            } else {
                set last [add_cell ${name}_eco_x1 sky130_fd_sc_hd__xor2_$strength [expr {$x + $width / 2}] $y $orient]
                join_pin $last X [pin_net $inst X]
            }
            join_pin $last A $partial
            join_pin $last B [pin_net $inst C]
        }
        {__(dlygate4sd1)_} {
            # Same pins and outline, a little more delay
            $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd2_1]
            dict incr swapped dlygate4sd1
            continue
        }
        default {
            error "ECO: no rebuild for banned cell $master_name ($name)"
        }
    }
    dict incr swapped [lindex $kind 1]
    odb::dbInst_destroy $inst
}
global_connect
puts "ECO: swapped $swapped"

# The reference netlist of the ECO's sign-off
write_verilog [stage_dir eco]/${block_name}_swap.v

# ----------------------------------------------------------------------
# Legalization of changed cells
# ----------------------------------------------------------------------

# Cells that kept their master and place are LOCKED, so that only new
# and resized cells move. Their own status comes back afterwards.
proc legalize_changed {} {
    set held {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::frozen_state $name] && [lindex [dict get $::frozen_state $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus [dict get $::frozen_status [$inst getName]]
    }
}

legalize_changed

# ----------------------------------------------------------------------
# Repair on the updated capacitances
# ----------------------------------------------------------------------

# The router keeps no global routes of nets that have wires, so repair
# works on placement estimates from the updated wire values. Cloning,
# remapping, buffer removal and cell moves would change far more cells
# than the ECO's budget allows, so repair keeps to sizing and buffering.
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_design

# Repair runs only where slack is lost, since it also resizes cells on
# paths that meet.
if {[worst_slack -max] < 0} {
    repair_timing -setup -skip_gate_cloning -skip_remap -skip_size_down -skip_buffer_removal \
        -skip_cell_moves -skip_placing_again
}
if {[worst_slack -min] < 0} {
    repair_timing -hold -skip_size_down -skip_cell_moves -skip_placing_again
}
legalize_changed
check_placement

# ----------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------

# A net is routed again if its pins changed, or if one of its cells is
# new, resized or moved.
set touched [dict create]
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $frozen_nets $name] || [dict get $frozen_nets $name] ne [net_signature $net]} {
        dict set touched $name $net
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $frozen_state $name] && [dict get $frozen_state $name] eq [instance_state $inst]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: [dict size $touched] nets routed again"

global_route -end_incremental
detailed_route -output_drc [stage_dir eco]/route_drc.rpt

# ----------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------

if {[llength $fill_masters]} {
    filler_placement $fill_masters
}
global_connect
check_placement

# ----------------------------------------------------------------------
# Reports and hand-over
# ----------------------------------------------------------------------

# Each corner is timed on its own updated rules, as at sign-off
foreach {corner rules} {slow max fast min} {
    extract_parasitics -ext_model_file $kit_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef [stage_dir eco]/${block_name}_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner [stage_dir eco]/${block_name}_$corner.spef
}
report_stage eco
save_stage eco def verilog
