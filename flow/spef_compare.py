#!/usr/bin/env python3
# ----------------------------------------------------------------------
# spef_compare.py
# Net capacitance of two extractions, side by side
# ----------------------------------------------------------------------
"""Compare the total capacitance of every net in two SPEF files.

Prints the spread of the ratio FLOW / REFERENCE over all nets above a
size, and the nets with the largest capacitance and the largest error.

Usage:
    spef_compare.py FLOW.spef REFERENCE.spef [--min-ff 5] [--count 10]
"""

import argparse
import re
import sys


def read_spef(path):
    names = {}
    caps = {}
    unit = None
    in_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"FF": 1.0, "PF": 1e3}[scale.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET"):
                match = re.match(r"\*(\d+)\s+(\S+)", line)
                if match:
                    names[match.group(1)] = match.group(2).replace("\\", "")
                elif line.strip() and not line.startswith("*PORTS"):
                    in_map = False
            if line.startswith("*D_NET"):
                in_map = False
                fields = line.split()
                if len(fields) < 3:
                    raise SystemExit(f"error: {path}: unreadable line {line.strip()}")
                key = fields[1].lstrip("*")
                name = names.get(key, fields[1]).replace("\\", "")
                caps[name] = float(fields[2])
    if unit is None or not caps:
        raise SystemExit(f"error: {path}: no capacitance unit or no nets")
    return {name: value * unit for name, value in caps.items()}


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flow")
    parser.add_argument("reference")
    parser.add_argument("--min-ff", type=float, default=5.0)
    parser.add_argument("--count", type=int, default=10)
    arguments = parser.parse_args()

    flow = read_spef(arguments.flow)
    reference = read_spef(arguments.reference)
    common = [name for name in reference if name in flow and reference[name] >= arguments.min_ff]
    if not common:
        raise SystemExit("error: no net in common")
    missing = len([name for name in reference if name not in flow])

    ratios = [flow[name] / reference[name] for name in common]
    print(f"nets compared (reference over {arguments.min_ff:g} fF): {len(common)}, "
          f"missing from the flow's file: {missing}")
    print("ratio flow/reference: mean %.3f, 1%% %.3f, 50%% %.3f, 99%% %.3f, min %.3f, max %.3f" % (
        sum(ratios) / len(ratios), percentile(ratios, 0.01), percentile(ratios, 0.5),
        percentile(ratios, 0.99), min(ratios), max(ratios)))

    print()
    print(f"Largest {arguments.count} nets by reference capacitance")
    print("%-60s %10s %10s %7s" % ("net", "flow fF", "ref fF", "ratio"))
    for name in sorted(common, key=lambda net: -reference[net])[:arguments.count]:
        print("%-60s %10.1f %10.1f %7.3f" % (name[:60], flow[name], reference[name],
                                             flow[name] / reference[name]))

    print()
    print(f"Largest {arguments.count} errors, nets over 50 fF")
    print("%-60s %10s %10s %7s" % ("net", "flow fF", "ref fF", "ratio"))
    large = [name for name in common if reference[name] >= 50.0]
    for name in sorted(large, key=lambda net: -abs(flow[net] / reference[net] - 1.0))[:arguments.count]:
        print("%-60s %10.1f %10.1f %7.3f" % (name[:60], flow[name], reference[name],
                                             flow[name] / reference[name]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
