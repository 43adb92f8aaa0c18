# ----------------------------------------------------------------------
# views_sdc.py
# Hand-off and timing-model SDC of one mode and corner
# ----------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import tempfile

# Statements that hold the block's own view of its surroundings, which the
# chip owner replaces with the chip's drivers, loads and port delays
REPLACED = [
    ("input drivers", re.compile(r"\s*(set_driving_cell|set_input_transition)\b")),
    ("output loads", re.compile(r"\s*(set_load|set_fanout_load)\b")),
    ("port delays", re.compile(r"\s*(set_input_delay|set_output_delay)\b")),
]
PORT_DELAY = re.compile(r"\s*(set_input_delay|set_output_delay)\b")
MARKER = "# chip level: replace ({})"
BANNER = "# " + "-" * 70

# What a view must not keep, because a chip team's timer has neither the
# sign-off command's files nor its environment
LEFTOVERS = [
    ("a source command", re.compile(r"(^|[\[;{]\s*)source\b")),
    ("an environment variable", re.compile(r"::env\(")),
    ("a budget procedure", re.compile(r"\b(at_mean_arrival|mean_clock_arrival)\b")),
    ("a list expansion", re.compile(r"\{\*\}")),
]

# The SRAM derate table is sourced from beside the SDC
DERATE_TABLE = re.compile(r"\s*source\s+.*_sram_derates\.tcl\]?\s*$")
DERATE_NOTE = [
    "# The SRAM macros have a typical view only and are derated by corner.",
    "# These are their derates at {corner}.",
]

# ----------------------------------------------------------------------
# Evaluation
# ----------------------------------------------------------------------

# The SDC runs in a plain Tcl interpreter, statement by statement. Object
# queries return their own command text, every other SDC command is noted
# with its arguments substituted, and the budget procedures return the
# references that the views session resolved on the layout.
EVALUATOR = r"""
lassign $argv sdc corner role references procedures

# The corner's role is the only setting taken from outside the SDC
array unset ::env
set ::env(SIGNOFF_ROLE) $role
set ::clock_tree_built 1

set reference_pin {}
set latency {}
set handle [open $references]
foreach line [split [read $handle] \n] {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
        reference { dict set reference_pin [lindex $fields 1] [lindex $fields 2] }
        latency   { dict set latency [lindex $fields 1] [lindex $fields 2] [lindex $fields 3] }
    }
}
close $handle

set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells
             all_inputs all_outputs all_clocks all_registers current_design}
set query_texts {}
set noted {}

proc write_command {name arguments {separator " "}} {
    set words [list $name]
    foreach word $arguments {
        if {[dict exists $::query_texts $word] || [regexp {^[-A-Za-z0-9_.:/*?+]+$} $word]} {
            lappend words $word
        } elseif {[info complete "{$word}"] && [string first \n $word] < 0 && [string first "\\" $word] < 0} {
            lappend words "{$word}"
        } else {
            error "$name: the argument '$word' cannot be written out"
        }
    }
    join $words $separator
}

proc query {name args} {
    set text "\[[write_command $name $args]\]"
    dict set ::query_texts $text 1
    return $text
}

proc unknown {name args} {
    if {$name in $::queries} {
        return [query $name {*}$args]
    }
    lappend ::noted [write_command $name $args \t]
    return ""
}

# Files beside the SDC are read. The budget procedures are replaced by
# the resolved references, and any other file is refused.
rename source tcl_source
proc source {path} {
    set here [file dirname [file normalize $::sdc]]
    if {[file dirname [file normalize $path]] eq $here} {
        uplevel #0 [list tcl_source $path]
    } elseif {[file normalize $path] ne [file normalize $::procedures]} {
        error "source $path: only files beside the SDC and the budget procedures are known"
    }
}

proc at_mean_arrival {clock} {
    if {![dict exists $::reference_pin $clock]} {
        error "at_mean_arrival: no reference resolved for $clock"
    }
    list -clock $clock -reference_pin [query get_pins [dict get $::reference_pin $clock]]
}

proc mean_clock_arrival {clock {corner ""}} {
    if {$corner eq ""} {
        set corner $::corner
    }
    if {![dict exists $::latency $clock $corner]} {
        error "mean_clock_arrival: no latency resolved for $clock at $corner"
    }
    dict get $::latency $clock $corner
}

info script $sdc
set handle [open $sdc]
set lines [split [read $handle] \n]
close $handle

set buffer ""
set first 0
for {set number 0} {$number < [llength $lines]} {incr number} {
    append buffer [lindex $lines $number] \n
    if {![info complete $buffer]} {
        continue
    }
    set text [string trim $buffer]
    if {$text ne "" && ![string match #* $text]} {
        set noted {}
        if {[catch {uplevel #0 $buffer} message]} {
            puts stderr "line [expr {$first + 1}]: $message"
            exit 1
        }
        puts "statement $first $number"
        foreach command $noted {
            puts "command $command"
        }
    }
    set buffer ""
    set first [expr {$number + 1}]
}
if {[string trim $buffer] ne ""} {
    puts stderr "the last statement is not complete"
    exit 1
}
"""


def evaluate(sdc, corner, role, references, procedures):
    """Statements as (first line, last line, commands), by line index."""
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(EVALUATOR)
        evaluator = handle.name
    try:
        result = subprocess.run(["tclsh", evaluator, sdc, corner, role, references, procedures],
                                capture_output=True, text=True)
    finally:
        os.unlink(evaluator)
    if result.returncode != 0:
        sys.exit("views_sdc: %s: %s" % (sdc, result.stderr.strip() or "evaluation failed"))
    statements = []
    for line in result.stdout.splitlines():
        kind, _, rest = line.partition(" ")
        if kind == "statement":
            first, last = (int(value) for value in rest.split())
            statements.append((first, last, []))
        elif kind == "command":
            statements[-1][2].append(rest.split("\t"))
    return statements


def read_references(path):
    """{clock: [(corner, latency)]} in the order written, each clock with its reference."""
    pins = {}
    latencies = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "reference" and len(fields) == 3:
                pins[fields[1]] = fields[2]
            elif fields[0] == "latency" and len(fields) == 4:
                latencies.setdefault(fields[1], []).append((fields[2], fields[3]))
            elif fields != [""]:
                sys.exit("views_sdc: %s: unreadable line: %s" % (path, line.strip()))
    if not pins or set(pins) != set(latencies):
        sys.exit("views_sdc: %s gives no reference and latencies for every clock" % path)
    return latencies


# ----------------------------------------------------------------------
# Writing
# ----------------------------------------------------------------------

def kind_of(text):
    for kind, pattern in REPLACED:
        if pattern.match(text):
            return kind
    return None


def command_name(text):
    words = text.split()
    return words[0] if words else ""


def aligned(commands):
    """Lines of commands given as words, in columns where they have the
    same number of words, else with only their names in one column."""
    counts = {len(words) for words in commands}
    columns = counts.pop() - 1 if len(counts) == 1 else 1
    widths = [max(len(words[column]) for words in commands) for column in range(columns)]
    lines = []
    for words in commands:
        padded = [word.ljust(widths[column]) if column < columns else word
                  for column, word in enumerate(words)]
        lines.append(" ".join(padded))
    return lines


def rewrite(lines, statements, corner, timing):
    """Entries of the copy: ("line", text), ("orphan", text), ("statement",
    lines, kind) as written in the SDC, or ("rewritten", commands, kind)."""
    entries = []
    position = 0
    for first, last, commands in statements:
        entries.extend(("line", line) for line in lines[position:first])
        position = last + 1
        text = "\n".join(lines[first:last + 1])
        name = command_name(text)

        if DERATE_TABLE.match(text):
            while entries and entries[-1][0] == "line" and entries[-1][1].lstrip().startswith("#"):
                entries.pop()
            entries.extend(("orphan", note.format(corner=corner)) for note in DERATE_NOTE)
            continue

        if not commands:
            # A comment above a dropped source, condition or assignment of
            # the derates explains Tcl that the copy no longer holds. A
            # label above dropped port lists heads the lines that follow.
            comment = []
            while entries and entries[-1][0] in ("line", "orphan") and entries[-1][1].lstrip().startswith("#"):
                comment.insert(0, entries.pop())
            if name == "set":
                entries.extend(("orphan", entry[1]) for entry in comment)
            continue

        if timing and all(words[0] == "set_driving_cell" for words in commands):
            continue

        if len(commands) == 1 and commands[0][0] == name and "$" not in text and "{*}" not in text:
            entries.append(("statement", lines[first:last + 1], kind_of(text)))
        else:
            entries.append(("rewritten", commands, kind_of(commands[0][0])))
    entries.extend(("line", line) for line in lines[position:])
    return entries


def latency_notes(group, latencies):
    """One comment for each clock that a group of port delays names."""
    clocks = []
    for words in group:
        if "-clock" in words[:-1]:
            clock = words[words.index("-clock") + 1]
            if clock not in clocks:
                clocks.append(clock)
    notes = []
    for clock in clocks:
        if clock not in latencies:
            sys.exit("views_sdc: no resolved latency for %s" % clock)
        figures = ", ".join("%s %s" % (corner, value) for corner, value in latencies[clock])
        notes.append("# Mean %s latency at the registers (ns): %s" % (clock, figures))
    return notes


def grouped(entries):
    """Consecutive rewritten statements of one kind taken together."""
    out = []
    for entry in entries:
        if entry[0] == "rewritten" and out and out[-1][0] == "rewritten" and out[-1][2] == entry[2]:
            out[-1][1].extend(entry[1])
        elif entry[0] == "rewritten":
            out.append(("rewritten", list(entry[1]), entry[2]))
        else:
            out.append(entry)
    return out


def assemble(entries, latencies, timing):
    out = []
    previous = None
    after_orphan = False
    for entry in grouped(entries):
        if entry[0] in ("line", "orphan"):
            text = entry[1]
            if not text.strip():
                if after_orphan or not out or not out[-1].strip():
                    continue
            after_orphan = entry[0] == "orphan"
            out.append(text)
            previous = None
            continue
        after_orphan = False
        kind = entry[2]
        if kind is not None and kind != previous and not timing:
            out.append(MARKER.format(kind))
            if kind == "port delays" and entry[0] == "rewritten":
                out.extend(latency_notes(entry[1], latencies))
        out.extend(aligned(entry[1]) if entry[0] == "rewritten" else entry[1])
        previous = kind
    while out and not out[-1].strip():
        out.pop()
    return out


def rename_banner(out, name, corner):
    """The copy's own name in the banner, and its corner."""
    if len(out) >= 4 and out[0] == BANNER and out[3] == BANNER:
        out[1] = "# " + name
        out[2] = out[2].rstrip() + " at " + corner


# The copy must stand alone
def leftovers(out, source):
    for number, line in enumerate(out, 1):
        if line.lstrip().startswith("#"):
            continue
        for label, pattern in LEFTOVERS:
            if pattern.search(line):
                sys.exit("views_sdc: %s: line %d keeps %s: %s" % (source, number, label, line.strip()))
        if "$" in re.sub(r"\{[^{}]*\}", "", line):
            sys.exit("views_sdc: %s: line %d keeps a variable: %s" % (source, number, line.strip()))
        if PORT_DELAY.match(line) and not re.search(r"\s-clock\s+\S", line):
            sys.exit("views_sdc: %s: line %d is a port delay without a clock: %s" % (source, number, line.strip()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--role", required=True, help="row of the SRAM derate table")
    parser.add_argument("--references", required=True, help="port-delay references of the layout")
    parser.add_argument("--procedures", required=True, help="budget procedures that the SDC sources")
    parser.add_argument("--output", required=True)
    parser.add_argument("--timing", action="store_true",
                        help="leave out set_driving_cell and the markers, for write_timing_model")
    options = parser.parse_args()

    with open(options.sdc) as handle:
        lines = handle.read().splitlines()
    latencies = read_references(options.references)
    statements = evaluate(options.sdc, options.corner, options.role, options.references, options.procedures)
    entries = rewrite(lines, statements, options.corner, options.timing)
    out = assemble(entries, latencies, options.timing)
    if not options.timing and not any(line.startswith("# chip level: replace") for line in out):
        sys.exit("views_sdc: no drivers, loads or port delays found in " + options.sdc)
    rename_banner(out, os.path.basename(options.output), options.corner)
    leftovers(out, options.sdc)

    with open(options.output + ".new", "w") as handle:
        handle.write("\n".join(out) + "\n")
    os.replace(options.output + ".new", options.output)


if __name__ == "__main__":
    main()
