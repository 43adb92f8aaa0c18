#!/usr/bin/env python3
# ----------------------------------------------------------------------
# congestion_map.py
# Map of the crowded places of a placed design
# ----------------------------------------------------------------------

"""Draws the die, the macros and the crowded places that a global route of
a placed design reports (flow/congestion.tcl) as a PPM picture, shaded by
how many routing faults each place holds. An unread report or DEF fails."""

import argparse
import re
import sys
from pathlib import Path

WIDTH = 900


def macro_sizes(lefs):
    sizes = {}
    for lef in lefs:
        text = Path(lef).read_text()
        for name, width, height in re.findall(r"^MACRO (\S+)\n.*?SIZE\s+([\d.]+) BY\s+([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--crowded", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="the macros' views")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    layout = Path(options.def_file).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", layout, re.M).group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", layout, re.M)
    if not die:
        sys.exit("congestion map: no DIEAREA in %s" % options.def_file)
    die_width = int(die.group(3)) / units
    die_height = int(die.group(4)) / units
    sizes = macro_sizes(options.lef)
    macros = []
    for master, x, y, orient in re.findall(r"^\s*- \S+ (\S+) .*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", layout, re.M):
        if master in sizes:
            macros.append((int(x) / units, int(y) / units) + sizes[master])
    if not macros:
        sys.exit("congestion map: no macro of the given views in %s" % options.def_file)

    places = []
    text = Path(options.crowded).read_text()
    for faults, box in re.findall(r"comment: (\d+) violations.*?bbox = (\([^)]*\) - \([^)]*\))", text, re.S):
        numbers = [float(value) for value in re.findall(r"-?[\d.]+", box)]
        places.append((int(faults), numbers))
    if text.strip() and not places:
        sys.exit("congestion map: no crowded place could be read from %s" % options.crowded)

    scale = WIDTH / die_width
    height = int(die_height * scale) + 1
    pixels = [[(0, 0, 0)] * WIDTH for _ in range(height)]

    def fill(x0, y0, x1, y1, colour):
        for row in range(max(0, int(y0 * scale)), min(height, int(y1 * scale) + 1)):
            line = pixels[height - 1 - row]
            for column in range(max(0, int(x0 * scale)), min(WIDTH, int(x1 * scale) + 1)):
                line[column] = colour

    for x, y, width, macro_height in macros:
        fill(x, y, x + width, y + macro_height, (90, 90, 110))
    worst = max([faults for faults, _ in places], default=1)
    for faults, (x0, y0, x1, y1) in sorted(places):
        level = 120 + int(135 * faults / worst)
        fill(x0, y0, x1, y1, (level, 40, 20))

    with open(options.out, "wb") as handle:
        handle.write(b"P6 %d %d 255\n" % (WIDTH, height))
        for line in pixels:
            handle.write(bytes(value for pixel in line for value in pixel))
    print("congestion map: %d crowded places, %d macros, %s" % (len(places), len(macros), options.out))


if __name__ == "__main__":
    main()
