# ----------------------------------------------------------------------
# views_sdc.py
# Hand-off and timing-model copies of a mode's SDC
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys

# Statements that hold the block's own view of its surroundings, which the
# chip owner replaces with the chip's drivers, loads and port delays. The
# budget procedures and the arrival references feed only the port delays.
REPLACED = [
    ("input drivers", re.compile(r"\s*(set_driving_cell|set_input_transition)\b")),
    ("output loads", re.compile(r"\s*(set_load|set_fanout_load)\b")),
    ("port delays", re.compile(r"\s*(set_input_delay|set_output_delay)\b")),
    ("port delays", re.compile(r"\s*source\s+\S*sdc\.tcl\s*$")),
    ("port delays", re.compile(r".*\[\s*(at_mean_arrival|mean_clock_arrival)\b")),
]
DRIVER = re.compile(r"\s*set_driving_cell\b")
MARKER = "# chip level: replace ({})"

# A file sourced from beside the SDC is taken into the copy, which no
# longer stands beside it.
SIBLING = re.compile(r"\s*source\s+\[file join \[file dirname \[info script\]\]\s+(\S+?)\]\s*$")


def read_lines(path):
    lines = []
    with open(path) as handle:
        for line in handle:
            sibling = SIBLING.match(line)
            if sibling:
                name = sibling.group(1)
                lines.append("# " + line.strip() + "\n")
                lines.extend(read_lines(os.path.join(os.path.dirname(path), name)))
                lines.append("# end of " + name + "\n")
            else:
                lines.append(line)
    return lines


def statements(lines):
    """Lines grouped into statements, joining backslash continuations."""
    group = []
    for line in lines:
        group.append(line)
        if not line.rstrip("\n").endswith("\\"):
            yield group
            group = []
    if group:
        yield group


def kind_of(statement):
    text = statement[0]
    if text.lstrip().startswith("#"):
        return None
    for kind, pattern in REPLACED:
        if pattern.match(text):
            return kind
    return None


def hand_off(lines, source):
    out = []
    previous = None
    marked = 0
    for statement in statements(lines):
        kind = kind_of(statement)
        if kind is not None and kind != previous:
            out.append(MARKER.format(kind) + "\n")
            marked += 1
        out.extend(statement)
        previous = kind
    if not marked:
        sys.exit("views_sdc: no drivers, loads or port delays found in " + source)
    return out


def timing_model(lines):
    out = []
    for statement in statements(lines):
        if not DRIVER.match(statement[0]):
            out.extend(statement)
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc")
    parser.add_argument("--timing", action="store_true",
                        help="leave out set_driving_cell, for write_timing_model")
    options = parser.parse_args()

    lines = read_lines(options.sdc)
    if options.timing:
        out = timing_model(lines)
    else:
        out = hand_off(lines, options.sdc)
    sys.stdout.writelines(out)


if __name__ == "__main__":
    main()
