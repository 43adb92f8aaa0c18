#!/usr/bin/env python3
# ----------------------------------------------------------------------
# banned_cells.py
# No cell that the updated kit bans in a netlist
# ----------------------------------------------------------------------

"""Reads a flat gate-level netlist and fails if any instance is of a cell
that the kit update bans. The banned patterns are the kit-update script's
own list, so the check and the kit cannot drift apart. A netlist with no
standard-cell instance, or a line that starts an instance but cannot be
read, fails too."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "eco"))
from kit_update import BANNED  # noqa: E402

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\(")
CELL_START = re.compile(r"^\s*sky130_fd_sc_\w+\s")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    options = parser.parse_args()

    if not BANNED:
        print("FAIL setup: the kit update bans no cell")
        return 1
    try:
        lines = options.netlist.read_text().splitlines()
    except OSError as error:
        print(f"FAIL setup: {error}")
        return 1

    cells = 0
    failures = 0
    for number, line in enumerate(lines, 1):
        match = INSTANCE.match(line)
        if not match:
            if CELL_START.match(line):
                print(f"FAIL parse: line {number} starts a cell that cannot be read: {line.strip()}")
                failures += 1
            continue
        cell, name = match.groups()
        if not cell.startswith("sky130_fd_sc_"):
            continue
        cells += 1
        if any(fnmatch.fnmatchcase(cell, pattern) for pattern in BANNED):
            print(f"FAIL banned: {name.lstrip(chr(92))} is {cell}")
            failures += 1

    if cells == 0:
        print(f"FAIL parse: {options.netlist} holds no standard cell")
        return 1
    if failures:
        print(f"banned cells: {failures} failures among {cells} standard cells of {options.netlist}")
        return 1
    print(f"PASS banned: none of {cells} standard cells of {options.netlist} is banned "
          f"({', '.join(BANNED)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
