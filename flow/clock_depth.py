#!/usr/bin/env python3
# ----------------------------------------------------------------------
# clock_depth.py
# Depth of a clock tree by band and clock gate
# ----------------------------------------------------------------------

"""Report where the levels of a clock tree sit, from the table that
flow/clock_dump.tcl writes and the layout's DEF: the levels of the register
and SRAM clock pins by band and by clock gate, the depth under each gate,
the buffers that drive a single load, the upper nets and the latest and
earliest clock pins.

Usage: clock_depth.py --table TSV --def DEF --lef LEF [LEF ...] [--clock NAME]
"""

import argparse
import collections
import re
import statistics
import sys

SHORT_WIRE = 60.0   # um, a single-load buffer with less wire only adds delay


def fail(message):
    sys.exit(f"clock_depth: {message}")


# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

def read_table(path):
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        rows = [dict(zip(header, line.rstrip("\n").split("\t"))) for line in handle if line.strip()]
    if not rows:
        fail(f"{path} holds no row")
    for row in rows:
        row["x"] = float(row["x"])
        row["y"] = float(row["y"])
        row["arrival"] = float(row["arrival"]) if row["arrival"] else None
    return rows


def read_block_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        is_block = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name, is_block = words[1], False
                elif words[:2] == ["CLASS", "BLOCK"]:
                    is_block = True
                elif words[:1] == ["SIZE"] and name and is_block:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes, clock_nets):
    """Macros as boxes, and the routed length of the clock nets, if any."""
    macros = []
    wires = {}
    units = 1000.0
    section = None
    net = None
    point = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)")
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif text.startswith("COMPONENTS"):
                section = "components"
            elif text.startswith("NETS"):
                section = "nets"
            elif text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
            elif section == "components" and text.startswith("- "):
                words = text.split()
                if words[2] in sizes:
                    place = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                    x, y = int(place.group(1)) / units, int(place.group(2)) / units
                    width, height = sizes[words[2]]
                    macros.append((x, y, x + width, y + height))
            elif section == "nets":
                if text.startswith("- "):
                    name = text.split()[1].replace("\\", "")
                    net = name if name in clock_nets else None
                    if net:
                        wires[net] = 0.0
                    text = text[len(text.split()[0]) + len(text.split()[1]) + 2:]
                if net and ("ROUTED" in text or "NEW" in text):
                    for segment in re.split(r"\b(?:ROUTED|NEW)\b", text)[1:]:
                        # a patch (RECT) or a jump (VIRTUAL) ends the wire of a segment
                        segment = re.split(r"\b(?:RECT|VIRTUAL)\b", segment)[0]
                        last = None
                        for xs, ys in point.findall(segment):
                            x = last[0] if xs == "*" else int(xs)
                            y = last[1] if ys == "*" else int(ys)
                            if last:
                                wires[net] += (abs(x - last[0]) + abs(y - last[1])) / units
                            last = (x, y)
    return macros, wires


# ----------------------------------------------------------------------
# Bands, as the clock plan finds them
# ----------------------------------------------------------------------

def find_bands(macros):
    columns = collections.defaultdict(list)
    for box in macros:
        columns[round(box[0], 2)].append(box)
    bands = []
    number = 0
    for left in sorted(columns):
        stack = sorted(columns[left], key=lambda box: box[1])
        if len(stack) < 2:
            continue
        number += 1
        for index in range(1, len(stack)):
            name = f"column {number} middle" + (f" {index}" if len(stack) > 2 else "")
            bands.append((name, stack[0][0], stack[index - 1][3], stack[0][2], stack[index][1]))
        bands.append((f"column {number} upper", stack[0][0], stack[-1][3], stack[0][2], float("inf")))
    return bands


def band_of(bands, x, y):
    for name, x0, y0, x1, y1 in bands:
        if x0 <= x < x1 and y0 <= y < y1:
            return name
    return "south"


# ----------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------

class Tree:
    def __init__(self, rows, clock):
        self.cells = {row["name"]: row for row in rows if row["kind"] in ("buffer", "gate")}
        self.ports = {row["name"]: row for row in rows if row["kind"] == "port"}
        self.loads = collections.defaultdict(list)
        self.out_net = {}
        for row in rows:
            if row["kind"] == "port":
                continue
            if row["driver"] not in self.cells and row["driver"] not in self.ports:
                fail(f"{row['name']}/{row['pin']} hangs on {row['net']}, whose driver {row['driver'] or 'is missing'} "
                     "is no tree cell, clock gate or clock port")
            self.loads[row["driver"]].append(row)
            self.out_net[row["driver"]] = row["net"]
        self.root = f"port:{clock}"
        if self.root not in self.ports:
            fail(f"no clock port {clock}")
        self.path = {}
        stack = [(self.root, [])]
        while stack:
            name, path = stack.pop()
            for row in self.loads.get(name, []):
                key = (row["name"], row["pin"])
                self.path[key] = path
                if row["kind"] != "sink":
                    stack.append((row["name"], path + [row]))
        self.sinks = [row for row in rows if row["kind"] == "sink" and (row["name"], row["pin"]) in self.path]
        if not self.sinks:
            fail(f"{clock} reaches no register or SRAM clock pin")
        for row in self.sinks:
            if row["arrival"] is None:
                fail(f"{row['name']}/{row['pin']} has no arrival")

    def cells_above(self, row):
        return self.path[(row["name"], row["pin"])]

    def levels(self, row):
        above = self.cells_above(row)
        buffers = sum(1 for cell in above if cell["kind"] == "buffer")
        return buffers, len(above)

    def gate_of(self, row):
        gates = [cell for cell in self.cells_above(row) if cell["kind"] == "gate"]
        return gates[-1]["name"] if gates else None

    def sinks_under(self, name):
        found = []
        for row in self.loads.get(name, []):
            found += [row] if row["kind"] == "sink" else self.sinks_under(row["name"])
        return found


def span(values):
    return f"{min(values)}-{max(values)}" if min(values) != max(values) else f"{min(values)}"


def table(title, header, rows):
    print()
    print(title)
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    for row in [header] + rows:
        print("  " + "  ".join(str(item).rjust(width) if index else str(item).ljust(width)
                               for index, (item, width) in enumerate(zip(row, widths))))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--table", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--clock", default="core_clk")
    options = parser.parse_args()

    rows = read_table(options.table)
    tree = Tree(rows, options.clock)
    sizes = read_block_sizes(options.lef)
    if not sizes:
        fail("no block macro in the LEF files")
    macros, wires = read_def(options.def_file, sizes, {row["net"] for row in rows})
    routed = any(length > 0 for length in wires.values())

    def wire(name):
        if routed:
            return wires.get(tree.out_net.get(name, ""), 0.0)
        points = [tree.cells[name]] + tree.loads.get(name, [])
        return (max(p["x"] for p in points) - min(p["x"] for p in points)
                + max(p["y"] for p in points) - min(p["y"] for p in points))

    bands = find_bands(macros)
    arrivals = [row["arrival"] for row in tree.sinks]
    print(f"clock {options.clock}: {len(tree.sinks)} register and SRAM clock pins, latency "
          f"{min(arrivals):.3f} to {max(arrivals):.3f} ns, skew {max(arrivals) - min(arrivals):.3f} ns, "
          f"wire {'routed' if routed else 'as half perimeter'}")

    # Levels
    buffers = collections.Counter(tree.levels(row)[0] for row in tree.sinks)
    with_gates = collections.Counter(tree.levels(row)[1] for row in tree.sinks)
    table("Clock pins by levels", ["Levels", "Buffers only", "With gates"],
          [[level, buffers.get(level, 0), with_gates.get(level, 0)]
           for level in range(min(buffers | with_gates), max(buffers | with_gates) + 1)])

    # Bands
    by_band = collections.defaultdict(list)
    for row in tree.sinks:
        by_band[band_of(bands, row["x"], row["y"])].append(row)
    table("Clock pins by band", ["Band", "Pins", "Levels", "Median", "Latency (ns)"],
          [[band, len(members), span([tree.levels(row)[0] for row in members]),
            statistics.median(tree.levels(row)[0] for row in members),
            f"{min(r['arrival'] for r in members):.3f}-{max(r['arrival'] for r in members):.3f}"]
           for band, members in sorted(by_band.items())])

    # Clock gates
    gate_rows = []
    for gate in sorted((cell for cell in tree.cells.values() if cell["kind"] == "gate"), key=lambda c: c["name"]):
        members = tree.sinks_under(gate["name"])
        if not members or (gate["name"], gate["pin"]) not in tree.path:
            continue
        gate_level = tree.levels(gate)[0]
        below = [tree.levels(row)[0] - gate_level for row in members]
        xs = [row["x"] for row in members]
        ys = [row["y"] for row in members]
        gate_rows.append([gate["name"].replace("\\", ""), len(members), gate_level, span(below),
                          f"{max(r['arrival'] for r in members) - gate['arrival']:.3f}",
                          f"{min(r['arrival'] for r in members):.3f}-{max(r['arrival'] for r in members):.3f}",
                          f"{max(xs) - min(xs) + max(ys) - min(ys):.0f}",
                          f"{gate['x']:.0f}, {gate['y']:.0f}"])
    ungated = [row for row in tree.sinks if tree.gate_of(row) is None]
    gate_rows.sort(key=lambda item: -float(item[4]))
    table("Clock gates, deepest first", ["Gate", "Registers", "Gate level", "Below", "Gate to last (ns)",
                                         "Latency (ns)", "Span (um)", "Gate at"], gate_rows)
    if ungated:
        print(f"  ungated: {len(ungated)} pins at {span([tree.levels(row)[0] for row in ungated])} levels, "
              f"{min(r['arrival'] for r in ungated):.3f}-{max(r['arrival'] for r in ungated):.3f} ns")

    # Single-load buffers
    core_buffers = [cell for cell in tree.cells.values()
                    if cell["kind"] == "buffer" and (cell["name"], cell["pin"]) in tree.path]
    single = [cell for cell in core_buffers if len(tree.loads.get(cell["name"], [])) == 1]
    short = [cell for cell in single if wire(cell["name"]) < SHORT_WIRE]
    print()
    print(f"Tree buffers: {len(core_buffers)}, {len(single)} drive a single load, {len(short)} of them "
          f"over less than {SHORT_WIRE:.0f} um of wire")
    single_names = {cell["name"] for cell in single}
    on_path = collections.Counter(sum(1 for cell in tree.cells_above(row) if cell["name"] in single_names)
                                  for row in tree.sinks)
    print("  clock pins behind that many single-load buffers: "
          + ", ".join(f"{count}: {pins}" for count, pins in sorted(on_path.items())))

    # Upper levels
    upper = []
    for cell in core_buffers:
        level = tree.levels(cell)[0]
        if level <= 2:
            upper.append([level, cell["name"], cell["master"].replace("sky130_fd_sc_hd__", ""),
                          f"{cell['x']:.0f}, {cell['y']:.0f}", len(tree.loads.get(cell["name"], [])),
                          f"{wire(cell['name']):.0f}", len(tree.sinks_under(cell["name"]))])
    upper.sort()
    table("Upper levels", ["Level", "Buffer", "Cell", "At (um)", "Loads", "Wire (um)", "Pins under"], upper)

    # Latest and earliest
    ordered = sorted(tree.sinks, key=lambda row: row["arrival"])
    table("Latest and earliest clock pins", ["Pin", "Latency (ns)", "Levels", "At (um)", "Band"],
          [[f"{row['name'].replace(chr(92), '')}/{row['pin']}", f"{row['arrival']:.3f}", tree.levels(row)[0],
            f"{row['x']:.0f}, {row['y']:.0f}", band_of(bands, row["x"], row["y"])]
           for row in ordered[-5:][::-1] + ordered[:5]])


if __name__ == "__main__":
    main()
