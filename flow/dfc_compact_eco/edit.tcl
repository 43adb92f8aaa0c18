# ----------------------------------------------------------------------
# edit.tcl
# Spare connections of the revision 2 patch
# ----------------------------------------------------------------------

source [file dirname [info script]]/../common.tcl
source $config_dir/setup.tcl

read_libraries
read_db $::env(ECO_BASE_DIR)/$block_name.odb
set block [ord::get_db_block]
set dir [stage_dir edit]

# Names in the database keep the escapes of their bus brackets
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "edit: no instance $name"
    }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        error "edit: no net $name"
    }
    return $net
}

set cells_before [llength [$block getInsts]]

# ----------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------

# Spares and tie nets are dont_touch, which bars any connection. The flag
# is lifted for the edit and set again after it, so that later repairs
# leave the patch alone.
set touched {}
set channel [open $::env(ECO_EDITS)]
while {[gets $channel line] >= 0} {
    if {[string index $line 0] eq "#"} continue
    lassign [split $line \t] action instance pin name
    switch $action {
        create {
            if {[$block findNet $name] ne "NULL"} {
                error "edit: net $name is in the base layout already"
            }
            odb::dbNet_create $block $name
        }
        connect {
            set inst [find_inst $instance]
            set net  [find_net $name]
            set iterm [$inst findITerm $pin]
            set old [$iterm getNet]
            foreach object [list $inst $net {*}[expr {$old eq "NULL" ? {} : [list $old]}]] {
                if {[$object isDoNotTouch]} {
                    $object setDoNotTouch 0
                    lappend touched $object
                }
            }
            if {$old ne "NULL"} {
                $iterm disconnect
            }
            $iterm connect $net
            puts [format "edit: %-44s %-4s %s -> %s" $instance $pin \
                [expr {$old eq "NULL" ? "open" : [$old getName]}] [$net getName]]
        }
        reroute {
            set net [find_net $name]
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            puts "edit: wires of $name removed"
        }
        extend {
            find_net $name
        }
        default {
            error "edit: unknown action $action"
        }
    }
}
close $channel
foreach object $touched {
    $object setDoNotTouch 1
}

# ----------------------------------------------------------------------
# Checks and hand-over
# ----------------------------------------------------------------------

if {[llength [$block getInsts]] != $cells_before} {
    error "edit: the cell count changed from $cells_before"
}
check_placement
write_def $dir/$block_name.def
write_verilog $dir/$block_name.v
puts "edit: [llength $touched] dont_touch flags lifted and set again"
