#!/usr/bin/env python3
# ----------------------------------------------------------------------
# spare_cells.py
# Spare cell groups, tie nets and reach in a layout
# ----------------------------------------------------------------------

"""Checks the spare cell groups of a placed or routed DEF against the
settings of the configuration and the placement's plan of the groups, or
writes a copy of a DEF with one planted fault (--plant)."""

import argparse
import bisect
import fnmatch
import math
import re
import subprocess
import sys
from pathlib import Path

# Cell classes by master name
STANDARD_CELLS = ("sky130_fd_sc_hd__*", "sky130_ef_sc_hd__*")
TAP_CELLS = ("sky130_fd_sc_hd__tap*",)
FILL_CELLS = ("sky130_fd_sc_hd__fill_*", "sky130_ef_sc_hd__fill_*")
DECAP_CELLS = ("sky130_fd_sc_hd__decap_*", "sky130_ef_sc_hd__decap_*",
               "sky130_fd_sc_hd__lpflow_decapkapwr_*")
ANTENNA_CELLS = ("sky130_fd_sc_hd__diode_*", "sky130_ef_sc_hd__fakediode_*")
LIBRARY_PREFIX = "sky130_fd_sc_hd__"

SPARE_PREFIX = "spare_"
SPARE_NAME = re.compile(r"^spare_(\d+)_(.+)_(\d+)$")
TIE_NET = "spare_%02d_lo"
ROTATED = {"E", "W", "FE", "FW"}
REPORT_LIMIT = 20

# tclsh exits 0 after an error in a script read from its input, so
# every error is caught and ends the run with status 1.
SETTINGS_SCRIPT = """
if {[catch {
    source {%s}
    foreach {master count} $spare_mix { puts "mix $master $count" }
    puts "tie $spare_tie"
    puts "reach $spare_reach"
    puts "target $spare_share"
    puts "share [join $spare_share_limits { }]"
} message]} {
    puts stderr $message
    exit 1
}
"""


class ParseError(Exception):
    pass


class Report:
    def __init__(self):
        self.errors = {}

    def error(self, label, message):
        count = self.errors.get(label, 0) + 1
        self.errors[label] = count
        if count <= REPORT_LIMIT:
            print("ERROR %s: %s" % (label, message))
        elif count == REPORT_LIMIT + 1:
            print("ERROR %s: further errors of this kind are counted, not listed" % label)

    def total(self):
        return sum(self.errors.values())


def matches(master, patterns):
    return any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns)


def ruled(title):
    print()
    print("-" * 70)
    print(title)
    print("-" * 70)


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(value).ljust(width) if column == 0 else str(value).rjust(width)
                        for column, (value, width) in enumerate(zip(row, widths))).rstrip())


# ----------------------------------------------------------------------
# Settings, plan and cell views
# ----------------------------------------------------------------------

def read_settings(path):
    if not Path(path).is_file():
        raise ParseError("setup file %s does not exist" % path)
    result = subprocess.run(["tclsh"], input=SETTINGS_SCRIPT % Path(path).resolve(),
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise ParseError("reading the spare settings of %s: %s" % (path, result.stderr.strip()))

    settings = {"mix": []}
    for line in result.stdout.splitlines():
        fields = line.split()
        try:
            if fields[0] == "mix" and len(fields) == 3 and int(fields[2]) > 0:
                settings["mix"].append((fields[1], int(fields[2])))
            elif fields[0] == "tie" and len(fields) == 2:
                settings["tie"] = fields[1]
            elif fields[0] == "reach" and len(fields) == 2 and float(fields[1]) > 0:
                settings["reach"] = float(fields[1])
            elif fields[0] == "target" and len(fields) == 2 and 0 < float(fields[1]) < 1:
                settings["target"] = float(fields[1])
            elif fields[0] == "share" and len(fields) == 3 and 0 <= float(fields[1]) < float(fields[2]):
                settings["share"] = (float(fields[1]), float(fields[2]))
            else:
                raise ValueError
        except (IndexError, ValueError):
            raise ParseError("unexpected spare setting in %s: '%s'" % (path, line))
    if not settings["mix"] or len(settings) != 5:
        raise ParseError("%s lacks a spare setting (spare_mix, spare_tie, spare_reach, spare_share, "
                         "spare_share_limits)" % path)
    masters = [master for master, _ in settings["mix"]] + [settings["tie"]]
    if len(set(masters)) != len(masters):
        raise ParseError("spare_mix names a master twice, or the tie cell among the spares")
    return settings


def read_plan(path):
    """Groups of the plan by index: (band, x, y, cells)."""
    if not Path(path).is_file():
        raise ParseError("plan file %s does not exist" % path)
    plan = {}
    extra_columns = 0
    header = True
    lines = Path(path).read_text().splitlines()
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = [field.strip() for field in line.split("\t")] if "\t" in line else line.split()
        if header and not fields[0].isdigit():
            header = False
            continue
        header = False
        try:
            index = int(fields[0])
            band = fields[1]
            x, y = float(fields[2]), float(fields[3])
            cells = int(fields[4])
        except (IndexError, ValueError):
            raise ParseError("%s line %d cannot be read: '%s'" % (path, number, line))
        if index in plan:
            raise ParseError("%s line %d repeats group %d" % (path, number, index))
        extra_columns = max(extra_columns, len(fields) - 5)
        plan[index] = (band, x, y, cells)
    if not plan:
        raise ParseError("plan file %s holds no group" % path)
    if sorted(plan) != list(range(len(plan))):
        raise ParseError("plan file %s does not number its groups from 0 to %d" % (path, len(plan) - 1))
    if extra_columns:
        print("plan: %d columns after the cell count are not read" % extra_columns)
    return plan


def read_bands(path):
    """Band rectangles in um, in the order of the file: (name, x0, y0, x1, y1)."""
    if not Path(path).is_file():
        raise ParseError("band file %s does not exist" % path)
    bands = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = [field.strip() for field in line.split("\t")]
        try:
            name = fields[0]
            x0, y0, x1, y1 = (float(value) for value in fields[1:])
        except ValueError:
            raise ParseError("%s line %d is not 'name<TAB>x0<TAB>y0<TAB>x1<TAB>y1': '%s'" % (path, number, line))
        if not name or x1 <= x0 or y1 <= y0:
            raise ParseError("%s line %d is no named rectangle: '%s'" % (path, number, line))
        if name in (band[0] for band in bands):
            raise ParseError("%s line %d repeats band %s" % (path, number, name))
        bands.append((name, x0, y0, x1, y1))
    if not bands:
        raise ParseError("band file %s holds no band" % path)
    return bands


def read_lefs(paths):
    """Masters by name: class, width, height, and pins as (direction, use)."""
    masters = {}
    for path in paths:
        if not Path(path).is_file():
            raise ParseError("LEF %s does not exist" % path)
        macro = macro_name = None
        pin = None
        with open(path, errors="replace") as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                keyword = fields[0]
                if keyword == "MACRO":
                    macro = {"class": None, "size": None, "pins": {}}
                    masters[fields[1]] = macro
                    macro_name = fields[1]
                elif macro is None:
                    continue
                elif keyword == "END" and len(fields) > 1 and pin is None and fields[1] == macro_name:
                    macro = None
                elif keyword == "PIN" and pin is None:
                    pin = fields[1]
                    macro["pins"][pin] = [None, "SIGNAL"]
                elif keyword == "END" and len(fields) > 1 and pin is not None and fields[1] == pin:
                    pin = None
                elif keyword == "DIRECTION" and pin is not None:
                    macro["pins"][pin][0] = fields[1]
                elif keyword == "USE" and pin is not None:
                    macro["pins"][pin][1] = fields[1]
                elif keyword == "CLASS" and pin is None and macro["class"] is None:
                    macro["class"] = fields[1]
                elif keyword == "SIZE" and pin is None:
                    try:
                        macro["size"] = (float(fields[1]), float(fields[3]))
                    except (IndexError, ValueError):
                        raise ParseError("%s: unreadable SIZE line '%s'" % (path, line.strip()))
    for name, macro in masters.items():
        if macro["size"] is None:
            raise ParseError("LEF master %s has no size" % name)
    return masters


# ----------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------

PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


def read_def(path):
    if not Path(path).is_file():
        raise ParseError("DEF %s does not exist" % path)
    layout = {"units": None, "die": None, "components": {}, "pins": {}, "nets": {}, "pin_net": {}}
    declared = {}
    section = None
    statement = []
    net = None
    collecting = False

    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if section == "COMPONENTS":
                if stripped == "END COMPONENTS":
                    section = None
                    continue
                statement.append(stripped)
                if not stripped.endswith(";"):
                    continue
                text = " ".join(statement)
                statement = []
                fields = text.split()
                if len(fields) < 4 or fields[0] != "-":
                    raise ParseError("%s line %d: unreadable component '%s'" % (path, number, text))
                place = PLACEMENT.search(text)
                location = (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None
                layout["components"][fields[1]] = (fields[2], location)
            elif section == "PINS":
                if stripped == "END PINS":
                    section = None
                    continue
                statement.append(stripped)
                if not stripped.endswith(";"):
                    continue
                text = " ".join(statement)
                statement = []
                fields = text.split()
                if len(fields) < 2 or fields[0] != "-":
                    raise ParseError("%s line %d: unreadable pin '%s'" % (path, number, text))
                direction = re.search(r"\+\s*DIRECTION\s+(\w+)", text)
                layout["pins"][fields[1]] = direction.group(1) if direction else None
            elif section == "NETS":
                if stripped == "END NETS":
                    section = None
                    continue
                tokens = stripped.split()
                if tokens and tokens[0] == "-" and net is None:
                    if len(tokens) < 2:
                        raise ParseError("%s line %d: net without a name" % (path, number))
                    net = tokens[1]
                    if net in layout["nets"]:
                        raise ParseError("%s line %d: net %s appears twice" % (path, number, net))
                    layout["nets"][net] = []
                    tokens = tokens[2:]
                    collecting = True
                if net is None:
                    raise ParseError("%s line %d: unreadable line in NETS '%s'" % (path, number, stripped))
                position = 0
                while collecting and position < len(tokens):
                    token = tokens[position]
                    if token == "(":
                        if position + 3 >= len(tokens) or tokens[position + 3] != ")":
                            raise ParseError("%s line %d: unreadable connection of net %s" % (path, number, net))
                        connection = (tokens[position + 1], tokens[position + 2])
                        layout["nets"][net].append(connection)
                        layout["pin_net"][connection] = net
                        position += 4
                    elif token in ("+", ";"):
                        collecting = False
                    else:
                        raise ParseError("%s line %d: unexpected '%s' in net %s" % (path, number, token, net))
                if stripped.endswith(";"):
                    net = None
                    collecting = False
            elif stripped.startswith(("COMPONENTS ", "PINS ", "NETS ")):
                fields = stripped.split()
                section = fields[0]
                declared[section] = int(fields[1])
            elif stripped.startswith("UNITS DISTANCE MICRONS"):
                layout["units"] = int(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                points = [int(value) for value in re.findall(r"-?\d+", stripped)]
                xs, ys = points[0::2], points[1::2]
                layout["die"] = (min(xs), min(ys), max(xs), max(ys))

    if section is not None or statement or net is not None:
        raise ParseError("%s ends inside its %s section" % (path, section or "NETS"))
    for name, key in (("COMPONENTS", "components"), ("PINS", "pins"), ("NETS", "nets")):
        if name not in declared:
            raise ParseError("%s has no %s section" % (path, name))
        if declared[name] != len(layout[key]):
            raise ParseError("%s declares %d %s and holds %d" % (path, declared[name], name, len(layout[key])))
    if not layout["units"] or not layout["die"]:
        raise ParseError("%s lacks UNITS or DIEAREA" % path)
    return layout


def centre(layout, masters, name):
    master, location = layout["components"][name]
    if location is None:
        return None
    width, height = masters[master]["size"]
    x, y, orientation = location
    if orientation in ROTATED:
        width, height = height, width
    units = layout["units"]
    return (x / units + width / 2, y / units + height / 2)


def is_open(layout, connection):
    net = layout["pin_net"].get(connection)
    return net is None or len(layout["nets"][net]) == 1


def direction_of(layout, masters, connection):
    """Direction seen from the net: a block input port drives it, a block
    output port loads it."""
    instance, pin = connection
    if instance == "PIN":
        return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(layout["pins"].get(pin), "INOUT")
    return masters[layout["components"][instance][0]]["pins"].get(pin, [None])[0]


def others_on(layout, masters, net, instance, directions):
    return [connection for connection in layout["nets"][net]
            if connection[0] != instance and direction_of(layout, masters, connection) in directions]


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

def short_name(master):
    return master[len(LIBRARY_PREFIX):] if master.startswith(LIBRARY_PREFIX) else master


def group_members(settings, index):
    """Expected instance names of one group with their masters."""
    members = {}
    for master, count in settings["mix"]:
        for k in range(count):
            members["spare_%02d_%s_%d" % (index, short_name(master), k)] = master
    tie = "spare_%02d_%s_0" % (index, short_name(settings["tie"]))
    members[tie] = settings["tie"]
    return members, tie


def check_groups(report, layout, settings, plan):
    spares = {}
    for name, (master, _) in layout["components"].items():
        if not name.startswith(SPARE_PREFIX):
            continue
        match = SPARE_NAME.match(name)
        if not match or "%02d" % int(match.group(1)) != match.group(1):
            report.error("names", "%s is not a spare cell name (spare_GG_CELL_K)" % name)
            continue
        spares.setdefault(int(match.group(1)), {})[name] = master
    if not spares:
        report.error("groups", "the layout holds no spare cell")
        return {}

    groups = {}
    for index in range(max(max(spares) + 1, len(plan))):
        members, tie = group_members(settings, index)
        found = spares.get(index, {})
        if not found:
            report.error("groups", "group %02d has no cell" % index)
            continue
        for name, master in sorted(found.items()):
            if name not in members:
                report.error("names", "%s is not part of the mix of group %02d" % (name, index))
            elif master != members[name]:
                report.error("mix", "%s is %s, not %s" % (name, master, members[name]))
        missing = sorted(set(members) - set(found))
        if missing:
            report.error("mix", "group %02d lacks %s" % (index, ", ".join(missing)))
        groups[index] = {"cells": {name: master for name, master in found.items() if name in members},
                         "tie": tie}

    if len(spares) != len(plan):
        report.error("groups", "the layout holds %d groups, the plan %d" % (len(spares), len(plan)))
    return groups


def check_connections(report, layout, masters, groups, used):
    inputs = tied_inputs = tied_clocks = open_outputs = 0
    for index, group in sorted(groups.items()):
        tie_net = TIE_NET % index
        tie = group["tie"]
        if tie in group["cells"]:
            net = layout["pin_net"].get((tie, "LO"))
            if net != tie_net:
                report.error("tie", "%s/LO drives %s, not %s" % (tie, net or "no net", tie_net))
            if not is_open(layout, (tie, "HI")):
                report.error("open", "%s/HI drives %s" % (tie, layout["pin_net"][(tie, "HI")]))

        allowed = {(tie, "LO")}
        for name, master in group["cells"].items():
            if name == tie:
                continue
            for pin, (direction, use) in masters[master]["pins"].items():
                if use in ("POWER", "GROUND"):
                    continue
                if direction == "INPUT":
                    allowed.add((name, pin))
                    if name in used:
                        continue
                    inputs += 1
                    net = layout["pin_net"].get((name, pin))
                    if net != tie_net:
                        report.error("tie", "%s/%s is on %s, not %s" % (name, pin, net or "no net", tie_net))
                        continue
                    tied_inputs += 1
                    tied_clocks += use == "CLOCK"
                elif direction == "OUTPUT":
                    if name in used:
                        continue
                    if is_open(layout, (name, pin)):
                        open_outputs += 1
                    else:
                        report.error("open", "%s/%s drives %s" % (name, pin, layout["pin_net"][(name, pin)]))
                else:
                    report.error("views", "%s pin %s has no input or output direction in the LEF" % (master, pin))

        for connection in layout["nets"].get(tie_net, []):
            if connection not in allowed:
                report.error("tie", "%s also connects %s/%s" % (tie_net, *connection))

    print("Inputs on their group's tie net       %d of %d" % (tied_inputs, inputs))
    print("Clock pins among them                 %d" % tied_clocks)
    print("Outputs left open                     %d" % open_outputs)
    return tied_inputs


def check_used(report, layout, masters, groups, used):
    """A used spare needs every input driven from elsewhere, its group's
    tie counting as a driver while the input is still tied, and its
    output on a net with a load and no other driver."""
    spares = {name: master for group in groups.values() for name, master in group["cells"].items()}
    rows = []
    for name in sorted(used):
        if name not in spares:
            report.error("used", "%s is listed as used but is no spare cell of the layout" % name)
            continue
        nets = []
        for pin, (direction, use) in sorted(masters[spares[name]]["pins"].items()):
            if use in ("POWER", "GROUND"):
                continue
            net = layout["pin_net"].get((name, pin))
            nets.append("%s=%s" % (pin, net or "open"))
            if direction == "INPUT":
                if net is None:
                    report.error("used", "%s/%s is on no net" % (name, pin))
                elif not others_on(layout, masters, net, name, ("OUTPUT", "INOUT")):
                    report.error("used", "%s/%s is on %s, which nothing drives" % (name, pin, net))
            elif direction == "OUTPUT":
                if net is None or not others_on(layout, masters, net, name, ("INPUT", "INOUT")):
                    report.error("used", "%s/%s drives no load" % (name, pin))
                elif others_on(layout, masters, net, name, ("OUTPUT",)):
                    report.error("used", "%s/%s shares %s with the driver %s/%s"
                                 % (name, pin, net, *others_on(layout, masters, net, name, ("OUTPUT",))[0]))
        rows.append((name, short_name(spares[name]), " ".join(nets)))
    if rows:
        print()
        print("The spares listed as used, with the net on each pin, are given below.")
        table(("Instance", "Cell", "Nets"), rows)


def check_placement(report, layout, masters, groups, plan, radius):
    centroids = {}
    rows = []
    worst_offset = (0.0, None)
    for index, group in sorted(groups.items()):
        points = []
        for name in sorted(group["cells"]):
            point = centre(layout, masters, name)
            if point is None:
                report.error("placement", "%s is not placed" % name)
            else:
                points.append((name, point))
        if not points:
            continue
        x = sum(point[0] for _, point in points) / len(points)
        y = sum(point[1] for _, point in points) / len(points)
        spread, farthest = max((abs(point[0] - x) + abs(point[1] - y), name) for name, point in points)
        if spread > radius:
            report.error("placement", "%s is %.1f um from the centroid of group %02d (limit %.0f um)"
                         % (farthest, spread, index, radius))
        centroids[index] = (x, y)
        band, plan_x, plan_y, plan_cells = plan.get(index, ("-", x, y, None))
        offset = abs(plan_x - x) + abs(plan_y - y)
        worst_offset = max(worst_offset, (offset, index))
        # The plan's count may include the tie or not
        if plan_cells is not None and plan_cells not in (len(group["cells"]), len(group["cells"]) - 1):
            report.error("plan", "group %02d holds %d cells, the plan %d" % (index, len(group["cells"]), plan_cells))
        rows.append(("%02d" % index, band, "%.1f" % x, "%.1f" % y, len(points), "%.1f" % spread, "%.1f" % offset))

    print("The table gives each group's centroid, the largest distance of its cells")
    print("from it and its distance from the planned centre (Manhattan, um).")
    table(("Group", "Band", "X", "Y", "Cells", "Spread", "From plan"), rows)
    if worst_offset[1] is not None:
        print("Largest distance from the planned centre  %.1f um (group %02d)" % worst_offset)
    return centroids


def nearest(order, xs, centroids, x, y):
    best = (float("inf"), None)
    start = bisect.bisect_left(xs, x)
    for step in (1, -1):
        position = start if step == 1 else start - 1
        while 0 <= position < len(order):
            if abs(xs[position] - x) >= best[0]:
                break
            index = order[position]
            distance = abs(centroids[index][0] - x) + abs(centroids[index][1] - y)
            if distance < best[0]:
                best = (distance, index)
            position += step
    return best


def logic_cells(layout, masters, spare_names):
    """Logic cells with their master and centre, None where unplaced."""
    for name, (master, _) in layout["components"].items():
        if name in spare_names or not matches(master, STANDARD_CELLS):
            continue
        if matches(master, TAP_CELLS + FILL_CELLS + DECAP_CELLS + ANTENNA_CELLS):
            continue
        yield name, master, centre(layout, masters, name)


def check_reach(report, layout, masters, centroids, reach, spare_names):
    order = sorted(centroids, key=lambda index: centroids[index][0])
    xs = [centroids[index][0] for index in order]
    distances = []
    for name, master, point in logic_cells(layout, masters, spare_names):
        if point is None:
            report.error("reach", "logic cell %s is not placed" % name)
            continue
        distance, index = nearest(order, xs, centroids, *point)
        distances.append((distance, name, index))

    if not distances:
        report.error("reach", "the layout holds no logic cell")
        return
    distances.sort()
    largest, cell, group = distances[-1]
    percentile = distances[max(0, -(-len(distances) * 99 // 100) - 1)][0]
    mean = sum(distance for distance, _, _ in distances) / len(distances)
    print("Logic cells measured                  %d" % len(distances))
    print("Largest distance to a group           %.1f um (%s to group %02d)" % (largest, cell, group))
    print("99th percentile                       %.1f um" % percentile)
    print("Mean                                  %.1f um" % mean)
    print("Reach allowed                         %.1f um" % reach)
    over = [entry for entry in distances if entry[0] > reach]
    for distance, name, index in reversed(over):
        report.error("reach", "%s is %.1f um from group %02d, over the %.1f um reach" % (name, distance, index, reach))
    if over:
        print("Logic cells beyond the reach          %d" % len(over))


def check_area(report, layout, masters, spare_names, limits):
    spare_area = standard_area = 0.0
    for name, (master, _) in layout["components"].items():
        if not matches(master, STANDARD_CELLS) or matches(master, TAP_CELLS + FILL_CELLS + DECAP_CELLS):
            continue
        width, height = masters[master]["size"]
        standard_area += width * height
        if name in spare_names:
            spare_area += width * height
    if standard_area == 0:
        report.error("area", "the layout holds no standard cell")
        return 0.0
    share = spare_area / standard_area
    print("Spare cells, ties included            %.1f um2" % spare_area)
    print("Standard cells, spares included       %.1f um2" % standard_area)
    print("Spare share                           %.2f%% (limits %.2f%% to %.2f%%)"
          % (100 * share, 100 * limits[0], 100 * limits[1]))
    if not limits[0] <= share <= limits[1]:
        report.error("area", "the spares take %.2f%% of the standard-cell area, outside %.2f%% to %.2f%%"
                     % (100 * share, 100 * limits[0], 100 * limits[1]))
    return share


def band_of(bands, point):
    """The band whose rectangle holds a point, else the nearest one
    (Manhattan gap to the rectangle), the first in the file on a tie."""
    x, y = point

    def gap(band):
        _, x0, y0, x1, y1 = band
        return max(x0 - x, 0.0, x - x1) + max(y0 - y, 0.0, y - y1)
    return min(range(len(bands)), key=lambda index: (gap(bands[index]), index))


def group_area(settings, masters):
    area = 0.0
    for master, count in settings["mix"] + [(settings["tie"], 1)]:
        width, height = masters[master]["size"]
        area += count * width * height
    return area


def band_coverage(layout, masters, settings, bands, centroids, spare_names):
    """Per band: logic area, groups and the groups that its logic needs,
    with the logic cells and groups that lie in no band."""
    logic = [0.0] * len(bands)
    groups = [[] for _ in bands]
    outside = {"cells": 0, "groups": 0}
    for _, master, point in logic_cells(layout, masters, spare_names):
        if point is None:
            continue
        index = band_of(bands, point)
        width, height = masters[master]["size"]
        logic[index] += width * height
        x0, y0, x1, y1 = bands[index][1:]
        outside["cells"] += not (x0 <= point[0] <= x1 and y0 <= point[1] <= y1)
    for group, point in sorted(centroids.items()):
        index = band_of(bands, point)
        groups[index].append(group)
        x0, y0, x1, y1 = bands[index][1:]
        outside["groups"] += not (x0 <= point[0] <= x1 and y0 <= point[1] <= y1)
    area = group_area(settings, masters)
    # A small allowance keeps a whole number of groups from rounding down
    needed = [int(math.floor(settings["target"] * value / area + 1e-9)) for value in logic]
    return logic, groups, needed, area, outside


def check_bands(report, layout, masters, settings, bands, centroids, spare_names):
    logic, groups, needed, area, outside = band_coverage(layout, masters, settings, bands, centroids, spare_names)
    total_logic = sum(logic) or 1.0
    rows = []
    for (name, *_), band_logic, members, count in zip(bands, logic, groups, needed):
        share = "%.2f" % (100.0 * len(members) * area / band_logic) if band_logic else "-"
        rows.append((name, "%.0f" % band_logic, "%.1f" % (100.0 * band_logic / total_logic),
                     count, len(members), share))
    print("A band needs floor(%.2f%% x its logic area / %.2f um2) groups. Its logic is" % (100 * settings["target"], area))
    print("the area of the logic cells whose centre lies in its rectangle, its groups")
    print("those whose centroid lies there. Cells and groups outside every band count")
    print("with the nearest one. The last column gives the groups' area over the logic.")
    table(("Band", "Logic um2", "Logic %", "Needed", "Groups", "Spare %"), rows)
    print("Logic cells outside every band        %d" % outside["cells"])
    print("Groups outside every band             %d" % outside["groups"])
    for (name, *_), band_logic, members, count in zip(bands, logic, groups, needed):
        if len(members) < count:
            report.error("bands", "%s holds %d groups, fewer than the %d that %.0f um2 of logic needs"
                         % (name, len(members), count, band_logic))


# ----------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------

PLANTS = ("missing_group", "moved_input", "used_open", "band_shortfall", "spare_registers")


def remove_groups(lines, indices):
    """The DEF lines without the cells of the given groups, their
    connections and the nets left with none, and the counts removed."""
    prefix = re.compile(r"spare_(?:%s)_" % "|".join("%02d" % index for index in indices))
    connection = re.compile(r"\(\s*%s\S+\s+\S+\s*\)\s?" % prefix.pattern)
    result = []
    section = None
    statement = []
    removed = dropped = 0
    for line in lines:
        stripped = line.strip()
        if re.match(r"^(COMPONENTS|SPECIALNETS|NETS) \d+ ;", stripped):
            section = stripped.split()[0]
        elif stripped.startswith("END "):
            section = None
        if section == "COMPONENTS" and stripped.startswith("- ") and prefix.match(stripped[2:]):
            if not stripped.endswith(";"):
                raise ParseError("component %s spans more than one line" % stripped.split()[1])
            removed += 1
            continue
        if section == "NETS" and not stripped.startswith("NETS "):
            statement.append(line)
            if not stripped.endswith(";"):
                continue
            text = [connection.sub("", part) if prefix.search(part) else part for part in statement]
            statement = []
            head = re.split(r"\s[+;](?=\s|$)", " ".join(text))[0]
            if not re.search(r"\(\s*\S+\s+\S+\s*\)", head):
                dropped += 1
                continue
            result.extend(text)
            continue
        if section == "SPECIALNETS" and prefix.search(line):
            line = connection.sub("", line)
        result.append(line)
    counts = {"COMPONENTS": removed, "NETS": dropped}
    result = [re.sub(r"^(COMPONENTS|NETS) (\d+) ;", lambda match: "%s %d ;" % (
        match.group(1), int(match.group(2)) - counts[match.group(1)]), line) for line in result]
    return result, removed, dropped


def net_statement(lines, net):
    """First and last line numbers of a net in the NETS section."""
    nets_start = next((number for number, line in enumerate(lines) if line.startswith("NETS ")), len(lines))
    for number in range(nets_start, len(lines)):
        fields = lines[number].split()
        if len(fields) >= 2 and fields[0] == "-" and fields[1] == net:
            last = number
            while not lines[last].rstrip().endswith(";"):
                last += 1
            return number, last
    raise ParseError("the layout has no net %s" % net)


def group_centroids(layout, masters):
    points = {}
    for name in layout["components"]:
        match = SPARE_NAME.match(name)
        point = centre(layout, masters, name) if match else None
        if point is not None:
            points.setdefault(int(match.group(1)), []).append(point)
    return {index: (sum(x for x, _ in group) / len(group), sum(y for _, y in group) / len(group))
            for index, group in points.items()}


def plant_spare_registers(lines, masters, options):
    """A tie and three reset flops added to a layout: one with clock,
    reset and data on the tie, one clocked from the clock net, and one
    with a tied clock and its reset on another net."""
    tie, flop = "sky130_fd_sc_hd__conb_1", "sky130_fd_sc_hd__dfrtp_1"
    for master in (tie, flop):
        if master not in masters:
            raise ParseError("%s is in no LEF given" % master)
    held, clocked, free = ("spare_90_dfrtp_1_%d" % index for index in range(3))
    cells = [("spare_90_conb_1_0", tie), (held, flop), (clocked, flop), (free, flop)]

    # Side by side in the middle row, or at the die's centre without rows
    text = "".join(lines)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) (\w+) DO \d+ BY \d+ STEP (\d+) \d+ ;", text, re.M)
    if rows:
        x, y, orientation, step = rows[len(rows) // 2]
        x, y, step = int(x) + 100 * int(step), int(y), int(step)
    else:
        die = [int(value) for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)",
                                                    text).groups()]
        x, y, orientation, step = (die[0] + die[2]) // 2, (die[1] + die[3]) // 2, "N", 1
    components = []
    for name, master in cells:
        components.append("    - %s %s + PLACED ( %d %d ) %s ;\n" % (name, master, x, y, orientation))
        width = int(round(masters[master]["size"][0] * units))
        x += -(-width // step) * step

    tie_net = ("    - spare_90_lo ( spare_90_conb_1_0 LO ) ( %s CLK ) ( %s D ) ( %s RESET_B ) ( %s D ) ( %s RESET_B )"
               " ( %s CLK ) ( %s D ) + USE SIGNAL ;\n" % (held, held, held, clocked, clocked, free, free))
    result = []
    section = None
    for line in lines:
        stripped = line.strip()
        header = re.match(r"^(COMPONENTS|SPECIALNETS|NETS) (\d+) ;", stripped)
        if header:
            section = header.group(1)
            if section != "SPECIALNETS":
                added = len(components) if section == "COMPONENTS" else 1
                line = "%s %d ;\n" % (section, int(header.group(2)) + added)
        elif stripped == "END COMPONENTS":
            result.extend(components)
        elif stripped == "END NETS":
            result.append(tie_net)
        if section == "SPECIALNETS" and stripped.startswith("- "):
            # Supply pins that a net lists one by one get the new cells too
            for pin in sorted(set(re.findall(r"\(\s*(?!\*)\S+\s+(\w+)\s*\)", line))):
                if not re.search(r"\(\s*\*\s+%s\s*\)" % pin, line):
                    line = line.replace(" ( ", " %s( " % "".join("( %s %s ) " % (name, pin) for name, _ in cells), 1)
        if section == "NETS" and stripped.startswith("- "):
            name = stripped.split()[1]
            if name in (options.clock_net, options.reset_net):
                pin = "CLK" if name == options.clock_net else "RESET_B"
                target = clocked if name == options.clock_net else free
                line = line.replace(" %s " % name, " %s ( %s %s ) " % (name, target, pin), 1)
        if stripped.startswith("END "):
            section = None
        result.append(line)
    for net in (options.clock_net, options.reset_net):
        if not re.search(r"^\s*- %s\s" % re.escape(net), text, re.M):
            raise ParseError("the layout has no net %s" % net)
    return result, held, clocked, free


def plant(path, fault, out, options):
    """Writes a copy of the DEF with one fault and prints the error that
    the check must give for it."""
    lines = Path(path).read_text().splitlines(keepends=True)
    if fault == "spare_registers":
        if not options.lef or not options.clock_net or not options.reset_net:
            raise ParseError("spare_registers needs --lef, --clock-net and --reset-net")
        result, held, clocked, free = plant_spare_registers(lines, read_lefs(options.lef), options)
        Path(out).write_text("".join(result))
        print("planted: %s with clock, reset and data tied, %s clocked from %s, %s with its reset on %s"
              % (held, clocked, options.clock_net, free, options.reset_net))
        return 0

    component_line = re.compile(r"^\s*-\s+(spare_(\d+)_\S+)\s")
    indices = sorted({int(match.group(2)) for line in lines for match in [component_line.match(line)] if match})
    if not indices:
        raise ParseError("%s holds no spare cell to plant a fault on" % path)

    if fault == "missing_group":
        index = indices[len(indices) // 2]
        result, removed, dropped = remove_groups(lines, [index])
        Path(out).write_text("".join(result))
        print("planted: group %02d removed (%d cells, %d nets)" % (index, removed, dropped))
        print("expect: ERROR groups: group %02d has no cell" % index)

    elif fault == "moved_input":
        index = indices[0]
        tie_net = TIE_NET % index
        source = target = None
        nets_start = next((number for number, line in enumerate(lines) if line.startswith("NETS ")), len(lines))
        for number in range(nets_start, len(lines)):
            fields = lines[number].split()
            if len(fields) < 3 or fields[0] != "-":
                continue
            if fields[1] == tie_net:
                source = number
            elif target is None and not fields[1].startswith(SPARE_PREFIX) and fields[2] == "(" \
                    and "+ USE SIGNAL" in lines[number]:
                target = number
            if source is not None and target is not None:
                break
        if source is None or target is None:
            raise ParseError("%s has no net %s or no other net to move its input to" % (path, tie_net))
        found = re.search(r"\(\s*(spare_\S+)\s+(?!LO\b)(\S+)\s*\)\s?", lines[source])
        if not found:
            raise ParseError("net %s has no spare input on its first line" % tie_net)
        lines[source] = lines[source][:found.start()] + lines[source][found.end():]
        name = lines[target].split()[1]
        lines[target] = lines[target].replace(" %s " % name, " %s ( %s %s ) " % (name, found.group(1), found.group(2)), 1)
        Path(out).write_text("".join(lines))
        print("planted: %s/%s moved from %s to %s" % (found.group(1), found.group(2), tie_net, name))
        print("expect: ERROR tie: %s/%s is on %s, not %s" % (found.group(1), found.group(2), name, tie_net))

    elif fault == "used_open":
        # A used gate with one input taken off the tie and left floating,
        # and its output still open
        if not options.lef:
            raise ParseError("used_open needs --lef")
        masters = read_lefs(options.lef)
        layout = read_def(path)
        index = indices[0]
        tie_net = TIE_NET % index
        first, last = net_statement(lines, tie_net)
        pins = {}
        for instance, pin in layout["nets"][tie_net]:
            pins.setdefault(instance, []).append(pin)

        def outputs_open(instance):
            return all((instance, pin) not in layout["pin_net"]
                       for pin, (direction, _) in masters[layout["components"][instance][0]]["pins"].items()
                       if direction == "OUTPUT")
        name = next((instance for instance in pins if len(pins[instance]) > 1 and outputs_open(instance)), None)
        if name is None:
            raise ParseError("no spare on %s has two inputs and its outputs open" % tie_net)
        floating = pins[name][-1]
        pattern = re.compile(r"\(\s*%s\s+%s\s*\)\s?" % (re.escape(name), re.escape(floating)))
        for number in range(first, last + 1):
            lines[number], count = pattern.subn("", lines[number])
            if count:
                break
        Path(out).write_text("".join(lines))
        outputs = sorted(pin for pin, (direction, use) in masters[layout["components"][name][0]]["pins"].items()
                         if direction == "OUTPUT" and use not in ("POWER", "GROUND"))
        print("planted: %s/%s taken off %s and left floating, %s open" % (name, floating, tie_net, ", ".join(outputs)))
        print("used: %s" % name)
        print("expect: ERROR used: %s/%s is on no net" % (name, floating))
        for pin in outputs:
            print("expect: ERROR used: %s/%s drives no load" % (name, pin))

    elif fault == "band_shortfall":
        # Groups taken from the band with the most logic until it holds
        # fewer than its logic needs, two at least
        if not options.lef or not options.setup or not options.bands:
            raise ParseError("band_shortfall needs --lef, --setup and --bands")
        bands = read_bands(options.bands)
        settings, masters, layout = read_inputs(options)
        spare_names = {name for name in layout["components"] if name.startswith(SPARE_PREFIX)}
        centroids = group_centroids(layout, masters)
        logic, groups, needed, _, _ = band_coverage(layout, masters, settings, bands, centroids, spare_names)
        band = max(range(len(bands)), key=lambda index: (logic[index], -index))
        count = max(2, len(groups[band]) - needed[band] + 1)
        if count > len(groups[band]):
            raise ParseError("band %s holds %d groups and needs %d, so no shortfall can be planted"
                             % (bands[band][0], len(groups[band]), needed[band]))
        taken = groups[band][-count:]
        result, removed, dropped = remove_groups(lines, taken)
        Path(out).write_text("".join(result))
        print("planted: groups %s of %s removed (%d cells, %d nets)"
              % (", ".join("%02d" % index for index in taken), bands[band][0], removed, dropped))
        print("expect: ERROR bands: %s holds %d groups, fewer than the %d that %.0f um2 of logic needs"
              % (bands[band][0], len(groups[band]) - count, needed[band], logic[band]))
    return 0


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def read_inputs(options):
    """Settings, cell views and layout, checked against each other."""
    settings = read_settings(options.setup)
    masters = read_lefs(options.lef)
    for master, _ in settings["mix"] + [(settings["tie"], 1)]:
        if master not in masters:
            raise ParseError("spare master %s is in no LEF given" % master)
    if not {"LO", "HI"} <= set(masters[settings["tie"]]["pins"]):
        raise ParseError("tie cell %s has no LO and HI pins" % settings["tie"])
    layout = read_def(options.layout)
    unknown = {master for master, _ in layout["components"].values()} - set(masters)
    if unknown:
        raise ParseError("masters in no LEF given: %s" % ", ".join(sorted(unknown)[:6]))
    return settings, masters, layout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--plan")
    parser.add_argument("--bands", help="band rectangles of the plan: name, x0, y0, x1, y1 (um), by tab")
    parser.add_argument("--setup")
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--used", default="", help="spares that the ECO uses, by comma or space")
    parser.add_argument("--used-file", help="spares that the ECO uses, one a line")
    parser.add_argument("--group-radius", type=float, default=60.0, help="um from a group's centroid")
    parser.add_argument("--plant", choices=PLANTS)
    parser.add_argument("--out")
    parser.add_argument("--clock-net", help="spare_registers: the net of the clocked flop")
    parser.add_argument("--reset-net", help="spare_registers: the net of the flop with a free reset")
    options = parser.parse_args()

    if options.plant:
        if not options.out:
            parser.error("--plant needs --out")
        try:
            return plant(options.layout, options.plant, options.out, options)
        except (OSError, ParseError) as error:
            print("FAIL plant: %s" % error)
            return 1

    if not options.plan or not options.bands or not options.setup or not options.lef:
        parser.error("the check needs --plan, --bands, --setup and --lef")
    report = Report()
    try:
        used = set(re.split(r"[,\s]+", options.used.strip())) - {""}
        if options.used_file:
            used |= set(Path(options.used_file).read_text().split())
        plan = read_plan(options.plan)
        bands = read_bands(options.bands)
        settings, masters, layout = read_inputs(options)
    except (OSError, ParseError) as error:
        print("ERROR input: %s" % error)
        print("FAIL spare cells: the inputs could not be read")
        return 1

    ruled("Spare groups of %s" % options.layout)
    print("Group mix       %s" % ", ".join("%d %s" % (count, short_name(master)) for master, count in settings["mix"]))
    print("Tie             %s, one a group" % short_name(settings["tie"]))
    print("Plan            %s, %d groups" % (options.plan, len(plan)))
    groups = check_groups(report, layout, settings, plan)
    spare_names = {name for name in layout["components"] if name.startswith(SPARE_PREFIX)}

    rows = []
    for master, count in settings["mix"] + [(settings["tie"], 1)]:
        present = sum(1 for group in groups.values() for cell in group["cells"].values() if cell == master)
        in_use = sum(1 for group in groups.values() for name, cell in group["cells"].items()
                     if cell == master and name in used)
        rows.append((short_name(master), count, present, in_use))
    print()
    print("The table gives the cells by type, for one group and in the layout.")
    table(("Cell", "A group", "Layout", "Used"), rows)
    print("Groups          %d" % len(groups))

    ruled("Connections")
    check_connections(report, layout, masters, groups, used)
    check_used(report, layout, masters, groups, used)

    ruled("Placement")
    centroids = check_placement(report, layout, masters, groups, plan, options.group_radius)

    ruled("Reach")
    print("Logic cells are the placed standard cells other than spares and these:")
    for kind, patterns in (("taps", TAP_CELLS), ("fill", FILL_CELLS), ("decap", DECAP_CELLS),
                           ("antenna diodes", ANTENNA_CELLS)):
        print("  %-16s %s" % (kind, " ".join(patterns)))
    if centroids:
        check_reach(report, layout, masters, centroids, settings["reach"], spare_names)
    else:
        report.error("reach", "no group is placed, so no distance can be measured")

    ruled("Area")
    print("Standard-cell area counts every standard cell but taps, fill and decap,")
    print("so logic, spares and antenna diodes.")
    share = check_area(report, layout, masters, spare_names, settings["share"])

    ruled("Bands")
    print("Bands           %s, %d bands" % (options.bands, len(bands)))
    check_bands(report, layout, masters, settings, bands, centroids, spare_names)

    print()
    if report.total():
        print("FAIL spare cells: %d errors (%s)" % (report.total(), ", ".join(
            "%s %d" % (label, count) for label, count in sorted(report.errors.items()))))
        return 1
    print("PASS spare cells: %d groups, %d spares used, share %.2f%%, every logic cell within %.0f um of a group"
          % (len(groups), len(used), 100 * share, settings["reach"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
