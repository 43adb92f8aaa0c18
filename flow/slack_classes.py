#!/usr/bin/env python3
# ----------------------------------------------------------------------
# slack_classes.py
# Setup endpoints by unit and path class, with a slack histogram
# ----------------------------------------------------------------------
"""Reads the endpoint tables that flow/slack_classes.tcl writes (endpoint,
startpoint and worst setup slack at the slow corner) and prints, for each
table, the endpoints by unit and path class: how many, how many fail, the
worst slack and a histogram. Every line of a table must parse, and a table
without its header line or with no endpoint fails."""

import argparse
import re
import sys

# Path classes of the grade's timing plan (specification, section 12),
# first match wins: (name, test on endpoint and startpoint)
NODE_MACRO = r"u_ensemble\.u_node\[\d\]\.u_sram\.u_macro"
RESET_SYNC = r"u_(core|report)_reset_sync\.stage2"
SCAN_PORT = r"(scan_in|scan_out|scan_en|test_mode)"
CLASSES = [
    ("reset recovery", lambda e, s: re.search(r"/(RESET_B|SET_B)$", e)),
    ("reset to SRAM selects", lambda e, s: re.match(RESET_SYNC, s) and re.search(r"\.u_macro/csb", e)),
    ("reset, other", lambda e, s: re.match(RESET_SYNC, s)),
    ("clock gate enable", lambda e, s: re.search(r"/GATE$", e)),
    ("node-walk address", lambda e, s: re.match(NODE_MACRO + r"/(addr|csb)[01]", e)
        and re.match(r"u_ensemble\.u_engine\[\d+\]\.u_walk\.", s)),
    ("SRAM read data, node", lambda e, s: re.match(NODE_MACRO + "/", s)),
    ("SRAM read data, other", lambda e, s: re.search(r"\.u_macro/", s)),
    ("SRAM inputs, other", lambda e, s: re.search(r"\.u_macro/", e)),
    ("scan and test ports", lambda e, s: re.match(SCAN_PORT, s) or re.match(SCAN_PORT, e)),
    ("input port", lambda e, s: "/" not in s),
    ("output port", lambda e, s: "/" not in e),
    ("association lane minimum", lambda e, s: re.match(r"u_assoc\.stage3_(key|address)", e)),
    ("association running minimum", lambda e, s: re.match(r"u_assoc\.(best_|stage4)", e)),
    ("association, other", lambda e, s: e.startswith("u_assoc.")),
    ("score sum", lambda e, s: re.match(r"u_ensemble\.(pair_sum|total\[|result_word)", e)),
]

BINS = [-1e9, -0.5, -0.2, -0.1, 0.0, 0.1, 0.2, 0.5, 1.0, 2.0]


def path_class(end, start):
    for name, test in CLASSES:
        if test(end, start):
            return name
    return "other logic"


def unit(end):
    if "/" not in end:
        return "port"
    return re.split(r"[./]", end)[0]


def read_table(path):
    rows = []
    with open(path) as handle:
        header = handle.readline()
        if not header.startswith("# stage "):
            sys.exit("slack_classes: %s has no header line" % path)
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit("slack_classes: %s line %d does not parse: %s" % (path, number, line.strip()))
            try:
                slack = float(fields[2])
            except ValueError:
                sys.exit("slack_classes: %s line %d has no slack: %s" % (path, number, line.strip()))
            rows.append((fields[0], fields[1], slack))
    if not rows:
        sys.exit("slack_classes: %s lists no endpoint" % path)
    return header.strip("# \n"), rows


def histogram(slacks):
    counts = []
    for low, high in zip(BINS, BINS[1:] + [1e9]):
        counts.append(sum(1 for s in slacks if low <= s < high))
    return counts


def bin_labels():
    labels = []
    for low, high in zip(BINS, BINS[1:] + [1e9]):
        labels.append("<%g" % high if low < -1e8 else (">=%g" % low if high > 1e8 else "%g..%g" % (low, high)))
    return labels


def expect(tables):
    wrong = 0
    for path in tables:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 3:
                    print("slack_classes: %s line %d does not parse: %s" % (path, number, line.strip()))
                    return 1
                found = path_class(fields[0], fields[1])
                if found != fields[2]:
                    print("FAIL %s line %d: %s from %s is '%s', expected '%s'" % (path, number, fields[0], fields[1], found, fields[2]))
                    wrong += 1
                else:
                    print("PASS %s from %s: %s" % (fields[0], fields[1], found))
    return 1 if wrong else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+")
    parser.add_argument("--failing", type=int, default=40, help="failing endpoints listed per table")
    parser.add_argument("--expect", action="store_true",
                        help="the tables give endpoint, startpoint and the expected class; fail on any other class")
    args = parser.parse_args()
    if args.expect:
        sys.exit(expect(args.tables))
    for path in args.tables:
        header, rows = read_table(path)
        print("== %s (%s)" % (path, header))
        groups = {}
        for end, start, slack in rows:
            groups.setdefault((unit(end), path_class(end, start)), []).append(slack)
        print("%-12s %-30s %6s %6s %8s   %s" % ("unit", "path class", "ends", "fail", "worst", " ".join("%9s" % l for l in bin_labels())))
        for key in sorted(groups, key=lambda k: min(groups[k])):
            slacks = groups[key]
            print("%-12s %-30s %6d %6d %8.3f   %s" % (key[0], key[1], len(slacks), sum(1 for s in slacks if s < 0),
                                                min(slacks), " ".join("%9d" % c for c in histogram(slacks))))
        slacks = [r[2] for r in rows]
        print("%-12s %-30s %6d %6d %8.3f   %s" % ("all", "", len(slacks), sum(1 for s in slacks if s < 0),
                                            min(slacks), " ".join("%9d" % c for c in histogram(slacks))))
        failing = sorted((r for r in rows if r[2] < 0), key=lambda r: r[2])
        if failing:
            print("failing endpoints (worst %d of %d):" % (min(len(failing), args.failing), len(failing)))
            for end, start, slack in failing[:args.failing]:
                print("  %8.3f  %-50s from %s  [%s]" % (slack, end, start, path_class(end, start)))
        print()


if __name__ == "__main__":
    main()
