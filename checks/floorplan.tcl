# ----------------------------------------------------------------------
# floorplan.tcl
# Placed design against the floorplan and scan targets
# ----------------------------------------------------------------------

# Environment: CHECK_LEFS (technology first), PLACED_DEF, PIN_ORDER,
# MIN_ROUTING_LAYER, MAX_ROUTING_LAYER.

set failures 0

proc fail {label message} {
    puts "FAIL $label: $message"
    incr ::failures
}

proc pass {label message} {
    puts "PASS $label: $message"
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail setup "$name is not set"
        return ""
    }
    return $::env($name)
}

# ----------------------------------------------------------------------
# Views and layout
# ----------------------------------------------------------------------

foreach path [concat [setting CHECK_LEFS] [setting PLACED_DEF]] {
    if {![file exists $path]} {
        puts "FAIL setup: $path does not exist"
        exit 1
    }
}

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------

# Standard cells, taps and macros over the core, as sign-off counts it.
# The block's outline is sized for 45% and the compact derivative's for
# 65% (TARGET_UTILIZATION); the tolerance of two points covers about a
# quarter of the block's standard-cell area.
set target_pct    45.0
if {[info exists ::env(TARGET_UTILIZATION)] && $::env(TARGET_UTILIZATION) ne ""} {
    set target_pct $::env(TARGET_UTILIZATION)
}
set tolerance_pct 2.0

set used_area 0.0
set macro_insts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macro_insts $inst
    }
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
    set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $used_area / $core_area}]
set utilization_text [format "%.1f%%" $utilization]

if {abs($utilization - $target_pct) > $tolerance_pct} {
    fail utilization "$utilization_text of the core, outside $target_pct% +/- $tolerance_pct"
} else {
    pass utilization "$utilization_text of the core, within $target_pct% +/- $tolerance_pct"
}

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

set macro_failures 0
foreach inst $macro_insts {
    set orientation [$inst getOrient]
    if {$orientation ni {R0 MX}} {
        fail orientation "[$inst getName] is placed $orientation"
        incr macro_failures
    }
    set halo [$inst getHalo]
    if {$halo eq "NULL" || max([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) <= 0} {
        fail halo "[$inst getName] has no placement halo"
        incr macro_failures
    }
}
if {[llength $macro_insts] == 0} {
    fail orientation "no macro is placed"
} elseif {$macro_failures == 0} {
    pass macros "[llength $macro_insts] macros are R0 or MX, each with a halo"
}

# Macro columns are groups of macros that overlap in x. Every channel
# between two neighbouring columns must hold a soft placement blockage.
set columns {}
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macro_insts] {
    set box [$inst getBBox]
    if {[llength $columns] && [$box xMin] < [lindex $columns end 1]} {
        lset columns end 1 [expr {max([lindex $columns end 1], [$box xMax])}]
    } else {
        lappend columns [list [$box xMin] [$box xMax]]
    }
}

set soft_blockages {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        lappend soft_blockages [$blockage getBBox]
    }
}

set channel_failures 0
for {set index 1} {$index < [llength $columns]} {incr index} {
    set west [lindex $columns [expr {$index - 1}] 1]
    set east [lindex $columns $index 0]
    set covered 0
    foreach box $soft_blockages {
        if {[$box xMin] < $east && [$box xMax] > $west} {
            set covered 1
        }
    }
    if {!$covered} {
        fail blockage [format "channel from x = %.1f to %.1f um has no soft blockage" [expr {double($west) / $dbu}] [expr {double($east) / $dbu}]]
        incr channel_failures
    }
}
if {[llength $soft_blockages] == 0} {
    fail blockage "the layout has no soft placement blockage"
} elseif {$channel_failures == 0} {
    pass blockage "[llength $soft_blockages] soft blockages, in every one of [expr {[llength $columns] - 1}] channels"
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

proc edge_of {bterm} {
    set die [$::block getDieArea]
    set box [$bterm getBBox]
    if {[$box xMin] > [$box xMax]} { return unplaced }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    return inside
}

proc scan_port {name} {
    expr {[string match scan_* $name] || $name eq "test_mode"}
}

set pin_failures 0
set south {}
set west  {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set edge [edge_of $bterm]
    set wanted [expr {[scan_port $name] ? "west" : "south"}]
    if {$edge ne $wanted} {
        fail pin_side "$name is [expr {$edge eq "unplaced" ? "not placed" : "on the $edge edge"}], not on the $wanted edge"
        incr pin_failures
    }
    if {$edge eq "south"} {
        lappend south [list [[$bterm getBBox] xMin] $name]
    } elseif {$edge eq "west"} {
        lappend west [list [[$bterm getBBox] yMin] $name]
    }
}
set placed_order [lmap entry [lsort -integer -index 0 $south] { lindex $entry 1 }]
set placed_west  [lmap entry [lsort -integer -index 0 $west] { lindex $entry 1 }]

set pin_order_file [setting PIN_ORDER]
set listed_order {}
set listed_west  {}
if {$pin_order_file ne "" && [file exists $pin_order_file]} {
    set handle [open $pin_order_file]
    foreach line [split [read $handle] "\n"] {
        set line [string trim [regsub {#.*$} $line ""]]
        if {$line eq ""} continue
        if {[llength $line] != 1} {
            fail pin_order "unparsed line in $pin_order_file: $line"
            continue
        }
        if {[scan_port $line]} {
            lappend listed_west $line
        } else {
            lappend listed_order $line
        }
    }
    close $handle
} elseif {$pin_order_file ne ""} {
    fail pin_order "$pin_order_file does not exist"
}

if {[llength $listed_order] == 0} {
    fail pin_order "no pin order to compare with"
} elseif {$placed_order ne $listed_order} {
    set count [expr {max([llength $placed_order], [llength $listed_order])}]
    for {set index 0} {$index < $count} {incr index} {
        if {[lindex $placed_order $index] ne [lindex $listed_order $index]} break
    }
    fail pin_order "south pin $index from the west is '[lindex $placed_order $index]', the order file has '[lindex $listed_order $index]'"
    incr pin_failures
} elseif {[llength $listed_west] && $placed_west ne $listed_west} {
    fail pin_order "west pins from the south are '[lrange $placed_west 0 3] ...', the order file has '[lrange $listed_west 0 3] ...'"
    incr pin_failures
} elseif {$pin_failures == 0} {
    pass pins "[llength $placed_order] functional pins on the south edge and [llength $placed_west] scan pins on the west, in order"
}

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

# Cells that pass a signal straight through: buffers, inverters and delay
# cells that placement or hold repair may put into a chain.
proc pass_through {inst} {
    regexp {__(buf|inv|clkbuf|clkinv|clkinvlp|dlygate\w*|dlymetal\w*|clkdlybuf\w*|bufbuf|bufinv)_\d+$} [[$inst getMaster] getName]
}

proc signal_iterms {inst io} {
    set found {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq $io} {
            lappend found $iterm
        }
    }
    return $found
}

# Sinks of a net through pass-through cells: scan data pins and ports.
proc chain_sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found [list scan $inst]
        } elseif {[pass_through $inst]} {
            foreach output [signal_iterms $inst OUTPUT] {
                if {[$output getNet] ne "NULL"} {
                    lappend found {*}[chain_sinks [$output getNet]]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName]]
        }
    }
    return $found
}

# The port that drives a pin, through pass-through cells and clock gates.
proc source_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[pass_through $inst]} {
            set iterm [lindex [signal_iterms $inst INPUT] 0]
        } elseif {[string match *sdlclkp* [[$inst getMaster] getName]] || [string match *dlclkp* [[$inst getMaster] getName]]} {
            set iterm [$inst findITerm CLK]
        } else {
            return ""
        }
    }
    return ""
}

# Spare registers
proc tie_cell {inst} {
    set outputs 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] ne "OUTPUT"} { return 0 }
        incr outputs
    }
    expr {$outputs > 0}
}

proc constant_net {net} {
    if {$net eq "NULL"} { return 0 }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} { return 0 }
    }
    set drivers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        if {![tie_cell [$iterm getInst]]} { return 0 }
        incr drivers
    }
    expr {$drivers > 0}
}

# A flop with its clock and reset on tie nets is a spare. It is found by
# its connections rather than its name, so a spare that an ECO has
# clocked must be on a chain like any other register.
proc spare_register {inst} {
    foreach pin {CLK RESET_B} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || ![constant_net [$iterm getNet]]} { return 0 }
    }
    return 1
}

set registers {}
set spare_registers 0
foreach inst [$block getInsts] {
    if {![regexp {__(s|se|e)?df[a-z]+_\d+$} [[$inst getMaster] getName]]} continue
    if {[spare_register $inst]} {
        incr spare_registers
    } else {
        lappend registers [$inst getName]
    }
}
puts "spare registers: $spare_registers with a tied clock and reset, outside the scan chains"

set chained {}
set chain_failures 0
for {set chain 0} {$chain < 9} {incr chain} {
    set clock   [expr {$chain < 8 ? "core_clk" : "report_clk"}]
    set input   [$block findBTerm "scan_in\[$chain\]"]
    set length  0
    set ended   ""
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        fail scan_chain "scan_in\[$chain\] is missing or drives nothing"
        incr chain_failures
        continue
    }
    set net  [$input getNet]
    set last ""
    while {$ended eq ""} {
        set sinks [chain_sinks $net]
        if {[llength $sinks] != 1} {
            set ended "a fork or a break after [expr {$last eq "" ? "scan_in\[$chain\]" : $last}] ([llength $sinks] scan sinks)"
            break
        }
        lassign [lindex $sinks 0] kind target
        if {$kind eq "port"} {
            if {$target ne "scan_out\[$chain\]"} {
                set ended "$target"
            } else {
                set ended ok
            }
            break
        }
        set name [$target getName]
        if {[dict exists $chained $name]} {
            set ended "a loop at $name"
            break
        }
        dict set chained $name $chain
        incr length
        set source [source_port [$target findITerm CLK]]
        if {$source ne $clock} {
            fail scan_clock "chain $chain register $name is clocked from '$source', not $clock"
            incr chain_failures
        }
        set last $name
        set net  [[$target findITerm Q] getNet]
        if {$net eq "NULL"} {
            set ended "an unconnected Q at $name"
        }
    }
    if {$ended ne "ok"} {
        fail scan_chain "chain $chain ends at $ended"
        incr chain_failures
        continue
    }
    if {[regexp {sync.*stage1} $last]} {
        fail scan_chain "chain $chain ends on the synchronizer stage $last"
        incr chain_failures
    }
    puts "chain $chain: $length registers on $clock"
    if {$length == 0} {
        fail scan_chain "chain $chain holds no register"
        incr chain_failures
    }
}

set unchained 0
foreach name $registers {
    if {![dict exists $chained $name]} {
        if {$unchained < 20} {
            fail scan_chain "register $name is on no chain"
        }
        incr unchained
        incr chain_failures
    }
}
if {$unchained > 20} {
    puts "FAIL scan_chain: $unchained registers in all are on no chain"
}

# Every scan enable pin must follow scan_en.
set enable_failures 0
foreach name [dict keys $chained] {
    set enable [[$block findInst $name] findITerm SCE]
    if {$enable eq "NULL" || [source_port $enable] ne "scan_en"} {
        incr enable_failures
    }
}
if {$enable_failures} {
    fail scan_enable "$enable_failures scan registers do not follow scan_en"
}

if {$chain_failures == 0 && $enable_failures == 0} {
    pass scan "9 chains hold all [llength $registers] registers, on their own clocks, enabled by scan_en"
}

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

set bottom [setting MIN_ROUTING_LAYER]
set top    [setting MAX_ROUTING_LAYER]
if {$bottom ne "" && $top ne ""} {
    if {$bottom ne "met1" || $top ne "met4"} {
        fail layers "signals are routed on $bottom to $top, not met1 to met4"
    } else {
        pass layers "signals are routed on met1 to met4"
    }
}

# Supply wires stand on the met1 rails and the met4 and met5 grid only.
# Via stacks leave small fill shapes on the layers between, which count
# with the vias.
set grid_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] eq "DRCFILL"} continue
            dict set grid_layers [[$box getTechLayer] getName] 1
        }
    }
}
set stray [lmap layer [dict keys $grid_layers] { expr {$layer in {met1 met4 met5} ? [continue] : $layer} }]
if {[dict size $grid_layers] == 0} {
    fail layers "the power grid has no wires"
} elseif {[llength $stray]} {
    fail layers "the power grid has wires on $stray"
} else {
    pass layers "the power grid is on [lsort [dict keys $grid_layers]]"
}

if {$failures} {
    puts "floorplan: $failures failures"
    exit 1
}
puts "floorplan: all checks pass"
