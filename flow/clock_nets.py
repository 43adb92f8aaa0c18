#!/usr/bin/env python3
# ----------------------------------------------------------------------
# clock_nets.py
# Wire and capacitance of the clock nets of a routed layout
# ----------------------------------------------------------------------

"""Report the clock nets of a routed DEF: their routing rules, the wire
length of each layer on the nets of each rule, and, from a SPEF of the
same layout, the ground and coupling capacitance of the nets of each
rule. A clock net is one that the DEF marks USE CLOCK.

Usage: clock_nets.py DEF SPEF
"""

import collections
import re
import sys


def fail(message):
    sys.exit(f"clock_nets: {message}")


def read_def(path):
    """Clock nets of the DEF: name -> [rule, Counter of layer lengths]."""
    nets = {}
    units = None
    section = False
    current = None
    segment = re.compile(r"(?:ROUTED|NEW|FIXED) (\S+)(?: TAPERRULE \S+| STYLE \d+)? "
                         r"\( (\S+) (\S+)(?: \S+)? \) \( (\S+) (\S+)(?: \S+)? \)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("NETS "):
                section = True
                continue
            elif line.startswith("END NETS"):
                section = False
            if not section:
                continue
            if line.startswith("    - "):
                current = [line.split()[1], "", collections.Counter(), False]
                nets[current[0]] = current
            if current is None:
                continue
            if "USE CLOCK" in line:
                current[3] = True
            rule = re.search(r"NONDEFAULTRULE (\S+)", line)
            if rule:
                current[1] = rule.group(1)
            match = segment.search(line)
            if match:
                layer, x1, y1, x2, y2 = match.groups()
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                current[2][layer] += abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))
    if units is None:
        fail(f"{path} has no UNITS line")
    clock = {name: (rule, {layer: length / units for layer, length in lengths.items()})
             for name, rule, lengths, is_clock in nets.values() if is_clock}
    if not clock:
        fail(f"{path} has no net with USE CLOCK")
    return clock


def plain(name):
    return name.replace("\\", "")


def read_spef(path, wanted):
    """Ground and coupling capacitance in pF of the wanted nets."""
    names = {}
    caps = {}
    unit = None
    mode = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"PF": 1.0, "FF": 1e-3}[scale.upper()]
                continue
            if line.startswith("*NAME_MAP"):
                mode = "map"
                continue
            if line.startswith("*D_NET"):
                key = line.split()[1]
                name = plain(names.get(key, key))
                net = name if name in wanted else None
                if net:
                    caps[net] = [0.0, 0.0]
                mode = None
                continue
            if line.startswith("*CAP"):
                mode = "cap"
                continue
            if line.startswith("*"):
                if mode == "map" and re.match(r"\*\d+ ", line):
                    key, name = line.split()[:2]
                    names[key] = name
                    continue
                mode = None
                continue
            if mode == "cap" and net:
                fields = line.split()
                if len(fields) == 3:
                    caps[net][0] += float(fields[2]) * unit
                elif len(fields) == 4:
                    caps[net][1] += float(fields[3]) * unit
                elif fields:
                    fail(f"{path}: a capacitance line that is not understood: {line.strip()}")
    if unit is None:
        fail(f"{path} has no *C_UNIT line")
    missing = set(wanted) - set(caps)
    if missing:
        fail(f"{path} lacks {len(missing)} clock nets, such as {sorted(missing)[0]}")
    return caps


def main():
    if len(sys.argv) != 3:
        fail(__doc__.strip().splitlines()[-1])
    def_path, spef_path = sys.argv[1:]
    clock = read_def(def_path)
    caps = read_spef(spef_path, {plain(name) for name in clock})

    by_rule = collections.defaultdict(lambda: [0, collections.Counter(), 0.0, 0.0])
    for name, (rule, lengths) in clock.items():
        row = by_rule[rule or "default"]
        row[0] += 1
        row[1].update(lengths)
        row[2] += caps[plain(name)][0]
        row[3] += caps[plain(name)][1]
    total = [0, collections.Counter(), 0.0, 0.0]
    for row in by_rule.values():
        total[0] += row[0]
        total[1].update(row[1])
        total[2] += row[2]
        total[3] += row[3]
    by_rule["all"] = total

    layers = sorted({layer for row in by_rule.values() for layer in row[1]})
    print(f"clock nets of {def_path}, capacitance from {spef_path}")
    print(f"{'Rule':<18}{'Nets':>6}" + "".join(f"{layer + ' um':>11}" for layer in layers) +
          f"{'Wire um':>11}{'Ground pF':>11}{'Coupling pF':>13}{'Share':>8}")
    for rule in sorted(by_rule, key=lambda r: (r == "all", r)):
        count, lengths, ground, coupling = by_rule[rule]
        print(f"{rule:<18}{count:>6}" + "".join(f"{lengths[layer]:>11,.0f}" for layer in layers) +
              f"{sum(lengths.values()):>11,.0f}{ground:>11.3f}{coupling:>13.3f}"
              f"{100 * coupling / (ground + coupling):>7.1f}%")


if __name__ == "__main__":
    main()
