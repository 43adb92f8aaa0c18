# ----------------------------------------------------------------------
# eco_acceptance.tcl
# Acceptance of the kit-update ECO against the frozen DEF
# ----------------------------------------------------------------------

# Usage: tclsh checks/eco_acceptance.tcl FROZEN.def ECO.def DONT_USE.txt

if {[llength $argv] != 3} {
    puts stderr "usage: tclsh checks/eco_acceptance.tcl FROZEN.def ECO.def DONT_USE.txt"
    exit 2
}
lassign $argv frozen_def eco_def dont_use_file

set change_limit_pct 10.0
set library_prefix   sky130_fd_sc_hd__
set physical_cells   {__(fill|decap|tap|tapvpwrvgnd|lpflow_decapkapwr)_}

# ----------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# Plain searches, because a lazy regular expression over a whole routed
# DEF takes far too long
proc section {text name} {
    set start [string first "\n$name " $text]
    set end   [string first "\nEND $name" $text $start]
    if {$start < 0 || $end < 0} {
        error "no $name section"
    }
    set start [string first ";" $text $start]
    return [string range $text [expr {$start + 1}] [expr {$end - 1}]]
}

# {name {master x y orient}} of every component, and
# {name statement} of every pin with its shapes and place
proc read_def {path} {
    set text [read_text $path]
    set design [dict create components {} pins {} die {}]
    regexp {\nDIEAREA ([^;]*);} $text -> die
    dict set design die [string trim $die]

    foreach statement [split [section $text COMPONENTS] ";"] {
        set statement [string trim $statement]
        if {$statement eq ""} {
            continue
        }
        if {![regexp {^-\s+(\S+)\s+(\S+)} $statement -> name master]} {
            error "unreadable component in $path: [string range $statement 0 80]"
        }
        set place {}
        if {[regexp {\+\s+(?:PLACED|FIXED|LOCKED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $statement -> x y orient]} {
            set place [list $x $y $orient]
        }
        dict set design components $name [list $master {*}$place]
    }

    foreach statement [split [section $text PINS] ";"] {
        set statement [string trim $statement]
        if {[regexp {^-\s+(\S+)} $statement -> name]} {
            dict set design pins $name [regsub -all {\s+} $statement " "]
        }
    }
    return $design
}

# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------

set failures 0
proc verdict {ok label detail} {
    puts [format "%-6s %-34s %s" [expr {$ok ? "PASS" : "FAIL"}] $label $detail]
    if {!$ok} {
        incr ::failures
    }
}

if {[catch {
    set frozen [read_def $frozen_def]
    set eco    [read_def $eco_def]
    set banned_patterns [split [string trim [read_text $dont_use_file]]]
} message]} {
    puts "FAIL   cannot read the inputs: $message"
    exit 1
}
if {![llength $banned_patterns]} {
    puts "FAIL   $dont_use_file names no banned cell"
    exit 1
}

proc is_cell {master} {
    return [expr {[string match $::library_prefix* $master] && ![regexp $::physical_cells $master]}]
}

proc is_macro {master} {
    return [expr {![string match $::library_prefix* $master]}]
}

set frozen_components [dict get $frozen components]
set eco_components    [dict get $eco components]

# Banned instances
set banned {}
dict for {name state} $eco_components {
    foreach pattern $banned_patterns {
        if {[string match $pattern [lindex $state 0]]} {
            lappend banned "$name ([lindex $state 0])"
        }
    }
}
set frozen_banned 0
dict for {name state} $frozen_components {
    foreach pattern $banned_patterns {
        if {[string match $pattern [lindex $state 0]]} {
            incr frozen_banned
        }
    }
}
verdict [expr {![llength $banned]}] "no banned instance remains" \
    "[llength $banned] in the ECO, $frozen_banned in the frozen design [join [lrange $banned 0 4] {, }]"

# Macros
set macro_changes {}
set macros 0
dict for {name state} $frozen_components {
    if {[is_macro [lindex $state 0]]} {
        incr macros
        if {![dict exists $eco_components $name] || [dict get $eco_components $name] ne $state} {
            lappend macro_changes $name
        }
    }
}
dict for {name state} $eco_components {
    if {[is_macro [lindex $state 0]] && ![dict exists $frozen_components $name]} {
        lappend macro_changes $name
    }
}
verdict [expr {![llength $macro_changes]}] "no macro moved" \
    "$macros macros, [llength $macro_changes] changed [join [lrange $macro_changes 0 4] {, }]"

# Pins and outline
set frozen_pins [dict get $frozen pins]
set eco_pins    [dict get $eco pins]
set pin_changes {}
foreach name [lsort -unique [concat [dict keys $frozen_pins] [dict keys $eco_pins]]] {
    if {![dict exists $frozen_pins $name] || ![dict exists $eco_pins $name]
        || [dict get $frozen_pins $name] ne [dict get $eco_pins $name]} {
        lappend pin_changes $name
    }
}
verdict [expr {![llength $pin_changes] && [dict size $frozen_pins] > 0}] "no pin moved" \
    "[dict size $frozen_pins] pins, [llength $pin_changes] changed [join [lrange $pin_changes 0 4] {, }]"
verdict [expr {[dict get $frozen die] eq [dict get $eco die]}] "outline unchanged" [dict get $eco die]

# Standard-cell changes over the frozen count
set frozen_cells 0
set added 0
set removed 0
set resized 0
set moved 0
dict for {name state} $frozen_components {
    if {![is_cell [lindex $state 0]]} {
        continue
    }
    incr frozen_cells
    if {![dict exists $eco_components $name]} {
        incr removed
        continue
    }
    set now [dict get $eco_components $name]
    if {[lindex $now 0] ne [lindex $state 0]} {
        incr resized
    }
    if {[lrange $now 1 end] ne [lrange $state 1 end]} {
        incr moved
    }
}
dict for {name state} $eco_components {
    if {[is_cell [lindex $state 0]] && ![dict exists $frozen_components $name]} {
        incr added
    }
}
set changed [expr {$added + $removed + $resized + $moved}]
set share [expr {$frozen_cells ? 100.0 * $changed / $frozen_cells : 100.0}]

puts ""
puts "Standard-cell changes against the frozen design"
foreach {label value} [list "frozen cells" $frozen_cells added $added removed $removed \
        resized $resized moved $moved changed $changed] {
    puts [format "  %-14s %8d" $label $value]
}
puts [format "  %-14s %8.2f %%" share $share]
puts ""
verdict [expr {$frozen_cells > 0 && $share < $change_limit_pct}] "under 10% of cells changed" \
    [format "%.2f%% of %d" $share $frozen_cells]

puts ""
if {$failures} {
    puts "ECO acceptance: $failures failed"
    exit 1
}
puts "ECO acceptance: pass"
