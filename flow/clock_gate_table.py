#!/usr/bin/env python3
# ----------------------------------------------------------------------
# clock_gate_table.py
# Table of the clock gates from the clock plan's report
# ----------------------------------------------------------------------

"""Write the clock gates that the clock plan lists in a clock stage's log
as a reStructuredText table: instance, registers, bounding box of the
registers, bands, and the plan's decisions.

Usage: clock_gate_table.py CTS_LOG
"""

import re
import sys

LINE = re.compile(r"^clock plan: gate (\S+)\s+(\d+) registers in\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+), (.*)$")


def main():
    if len(sys.argv) != 2:
        sys.exit("clock_gate_table: " + __doc__.strip().splitlines()[-1])
    rows = []
    with open(sys.argv[1]) as handle:
        for line in handle:
            if not line.startswith("clock plan: gate "):
                continue
            match = LINE.match(line.rstrip())
            if not match:
                sys.exit(f"clock_gate_table: a gate line that is not understood: {line.strip()}")
            name, registers, x0, y0, x1, y1, rest = match.groups()
            parts = rest.split(", ")
            bands = [part for part in parts if part.startswith(("column", "south"))]
            notes = []
            if "spans more than a cluster" in parts:
                notes.append("spans")
            copies = [part for part in parts if part.endswith("script copies")]
            if copies:
                notes.append(copies[0].split()[0] + " copies")
            span = max(float(x1) - float(x0), float(y1) - float(y0))
            rows.append((name.replace("u_ensemble.", "").replace(".u_cell", ""), registers,
                         f"{x0}, {y0} to {x1}, {y1}", f"{span:.0f}", " and ".join(bands), ", ".join(notes)))
    if not rows:
        sys.exit(f"clock_gate_table: {sys.argv[1]} lists no clock gate")
    header = ("Gate", "Registers", "Registers' box (um)", "Span (um)", "Bands", "Plan")
    widths = [max(len(header[i]), *(len(row[i]) for row in rows)) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(header[i].ljust(widths[i]) for i in range(len(header))).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(row[i].ljust(widths[i]) for i in range(len(header))).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
