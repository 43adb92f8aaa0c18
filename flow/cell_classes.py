#!/usr/bin/env python3
# ----------------------------------------------------------------------
# cell_classes.py
# Cells added after synthesis, by class and step
# ----------------------------------------------------------------------
"""Tabulate the standard cells that each flow step added.

Reads the cells.tsv records that the place, cts and route stages write
(stage, step, class, count after the step) and prints, for every class,
the cells that each step added or removed, and the totals.

Usage:
    cell_classes.py BUILD_DIR
"""

import os
import sys

STAGES = ("place", "cts", "route")
CLASSES = ("netlist", "port_buffer", "timing", "design_rule", "clock_tree",
           "hold", "tie", "antenna", "spare")


def read_steps(build):
    steps = []
    for stage in STAGES:
        path = os.path.join(build, stage, "cells.tsv")
        if not os.path.isfile(path):
            raise SystemExit(f"error: {path} not found")
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 4 or not fields[3].isdigit():
                    raise SystemExit(f"error: {path}:{number}: unreadable line")
                stage_name, step, cell_class, count = fields
                if cell_class not in CLASSES:
                    raise SystemExit(f"error: {path}:{number}: unknown class {cell_class}")
                key = f"{stage_name}/{step}"
                if not steps or steps[-1][0] != key:
                    steps.append((key, {}))
                steps[-1][1][cell_class] = int(count)
    if not steps:
        raise SystemExit("error: no steps recorded")
    return steps


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    steps = read_steps(sys.argv[1])

    width = max(len(key) for key, _ in steps) + 2
    print("Cells after each step, and the change against the step before")
    print()
    print("%-*s" % (width, "step") + "".join("%13s" % name for name in CLASSES) + "%9s" % "total")
    previous = None
    for key, counts in steps:
        row = "%-*s" % (width, key)
        for name in CLASSES:
            value = counts.get(name, 0)
            if previous is None:
                row += "%13d" % value
            else:
                row += "%13s" % ("%d (%+d)" % (value, value - previous.get(name, 0)))
        row += "%9d" % sum(counts.values())
        print(row)
        previous = counts

    start, end = sum(steps[0][1].values()), sum(steps[-1][1].values())
    print()
    print(f"cells of the synthesized netlist  {start}")
    print(f"cells at the end                  {end}")
    print(f"added after synthesis             {end - start} ({100.0 * (end - start) / max(1, start):.1f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
