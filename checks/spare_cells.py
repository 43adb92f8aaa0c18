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
            elif fields[0] == "share" and len(fields) == 3 and 0 <= float(fields[1]) < float(fields[2]):
                settings["share"] = (float(fields[1]), float(fields[2]))
            else:
                raise ValueError
        except (IndexError, ValueError):
            raise ParseError("unexpected spare setting in %s: '%s'" % (path, line))
    if not settings["mix"] or len(settings) != 4:
        raise ParseError("%s lacks a spare setting (spare_mix, spare_tie, spare_reach, spare_share_limits)" % path)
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
    layout = {"units": None, "die": None, "components": {}, "nets": {}, "pin_net": {}}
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
            elif stripped.startswith("COMPONENTS ") or stripped.startswith("NETS "):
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
    for name, key in (("COMPONENTS", "components"), ("NETS", "nets")):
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


def report_used(report, layout, masters, groups, used):
    spares = {name: master for group in groups.values() for name, master in group["cells"].items()}
    rows = []
    for name in sorted(used):
        if name not in spares:
            report.error("used", "%s is listed as used but is no spare cell of the layout" % name)
            continue
        nets = []
        for pin, (direction, use) in sorted(masters[spares[name]]["pins"].items()):
            if use not in ("POWER", "GROUND"):
                nets.append("%s=%s" % (pin, layout["pin_net"].get((name, pin), "open")))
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


def check_reach(report, layout, masters, centroids, reach, spare_names):
    order = sorted(centroids, key=lambda index: centroids[index][0])
    xs = [centroids[index][0] for index in order]
    distances = []
    served = {}
    for name, (master, location) in layout["components"].items():
        if name in spare_names or not matches(master, STANDARD_CELLS):
            continue
        if matches(master, TAP_CELLS + FILL_CELLS + DECAP_CELLS + ANTENNA_CELLS):
            continue
        point = centre(layout, masters, name)
        if point is None:
            report.error("reach", "logic cell %s is not placed" % name)
            continue
        distance, index = nearest(order, xs, centroids, *point)
        width, height = masters[master]["size"]
        served[index] = served.get(index, 0.0) + width * height
        distances.append((distance, name, index))

    if not distances:
        report.error("reach", "the layout holds no logic cell")
        return served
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
    return served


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


def report_bands(plan, centroids, served):
    bands = {}
    for index, (band, _, _, _) in plan.items():
        entry = bands.setdefault(band, [0, 0.0])
        entry[0] += 1
        entry[1] += served.get(index, 0.0)
    total_groups = sum(entry[0] for entry in bands.values())
    total_area = sum(served.values()) or 1.0
    rows = [(band, groups, "%.1f" % (100.0 * groups / total_groups), "%.0f" % area, "%.1f" % (100.0 * area / total_area))
            for band, (groups, area) in sorted(bands.items())]
    print("The table gives the groups of each band of the plan and the logic that")
    print("they serve, which is the area of the logic cells whose nearest group lies")
    print("in the band, recomputed from the layout.")
    table(("Band", "Groups", "Groups %", "Logic um2", "Logic %"), rows)


# ----------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------

def plant(path, fault, out):
    """Writes a copy of the DEF with one fault and prints the error that
    the check must give for it."""
    lines = Path(path).read_text().splitlines(keepends=True)
    component_line = re.compile(r"^\s*-\s+(spare_(\d+)_\S+)\s")
    indices = sorted({int(match.group(2)) for line in lines for match in [component_line.match(line)] if match})
    if not indices:
        raise ParseError("%s holds no spare cell to plant a fault on" % path)

    if fault == "missing_group":
        index = indices[len(indices) // 2]
        prefix = "spare_%02d_" % index
        connection = re.compile(r"\(\s*%s\S+\s+\S+\s*\)\s?" % prefix)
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
            if section == "COMPONENTS" and stripped.startswith("- " + prefix):
                if not stripped.endswith(";"):
                    raise ParseError("component %s spans more than one line" % stripped.split()[1])
                removed += 1
                continue
            if section == "NETS" and not stripped.startswith("NETS "):
                statement.append(line)
                if not stripped.endswith(";"):
                    continue
                text = [connection.sub("", part) if prefix in part else part for part in statement]
                statement = []
                head = re.split(r"\s[+;](?=\s|$)", " ".join(text))[0]
                if not re.search(r"\(\s*\S+\s+\S+\s*\)", head):
                    dropped += 1
                    continue
                result.extend(text)
                continue
            if section == "SPECIALNETS" and prefix in line:
                line = connection.sub("", line)
            result.append(line)
        counts = {"COMPONENTS": removed, "NETS": dropped}
        result = [re.sub(r"^(COMPONENTS|NETS) (\d+) ;", lambda match: "%s %d ;" % (
            match.group(1), int(match.group(2)) - counts[match.group(1)]), line) for line in result]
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
    return 0


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--plan")
    parser.add_argument("--setup")
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--used", default="", help="spares that the ECO uses, by comma or space")
    parser.add_argument("--used-file", help="spares that the ECO uses, one a line")
    parser.add_argument("--group-radius", type=float, default=60.0, help="um from a group's centroid")
    parser.add_argument("--plant", choices=("missing_group", "moved_input"))
    parser.add_argument("--out")
    options = parser.parse_args()

    if options.plant:
        if not options.out:
            parser.error("--plant needs --out")
        try:
            return plant(options.layout, options.plant, options.out)
        except (OSError, ParseError) as error:
            print("FAIL plant: %s" % error)
            return 1

    if not options.plan or not options.setup or not options.lef:
        parser.error("the check needs --plan, --setup and --lef")
    report = Report()
    try:
        used = set(re.split(r"[,\s]+", options.used.strip())) - {""}
        if options.used_file:
            used |= set(Path(options.used_file).read_text().split())
        settings = read_settings(options.setup)
        plan = read_plan(options.plan)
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
    report_used(report, layout, masters, groups, used)

    ruled("Placement")
    centroids = check_placement(report, layout, masters, groups, plan, options.group_radius)

    ruled("Reach")
    print("Logic cells are the placed standard cells other than spares and these:")
    for kind, patterns in (("taps", TAP_CELLS), ("fill", FILL_CELLS), ("decap", DECAP_CELLS),
                           ("antenna diodes", ANTENNA_CELLS)):
        print("  %-16s %s" % (kind, " ".join(patterns)))
    served = check_reach(report, layout, masters, centroids, settings["reach"], spare_names) if centroids else {}
    if not centroids:
        report.error("reach", "no group is placed, so no distance can be measured")

    ruled("Area")
    print("Standard-cell area counts every standard cell but taps, fill and decap,")
    print("so logic, spares and antenna diodes.")
    share = check_area(report, layout, masters, spare_names, settings["share"])

    ruled("Bands")
    report_bands(plan, centroids, served)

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
