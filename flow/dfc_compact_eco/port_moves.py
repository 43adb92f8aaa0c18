#!/usr/bin/env python3
# ----------------------------------------------------------------------
# port_moves.py
# Port slacks of two layouts compared
# ----------------------------------------------------------------------

"""Compares the port slack reports of the base and the ECO and fails on a
port that one of them lacks or whose setup or hold slack moved by more
than the tolerance. Ports that the patch changes on purpose (--changed, a
pattern) are reported with their move and may move, but not below zero."""

import argparse
import re
import sys


def read(path):
    slacks = {}
    for line in open(path):
        words = line.split()
        if words and not words[0].startswith("#"):
            slacks[words[0]] = words[1:3]
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--tolerance", type=float, default=0.001, help="ns")
    parser.add_argument("--changed", default=None, help="pattern of the ports that the patch changes")
    options = parser.parse_args()

    base, eco = read(options.base), read(options.eco)
    failed = []
    worst = [0.0, 0.0]
    for port in sorted(base.keys() | eco.keys()):
        if port not in base or port not in eco:
            failed.append("%s is in one report only" % port)
            continue
        for index, check in enumerate(("setup", "hold")):
            before, after = base[port][index], eco[port][index]
            if "-" in (before, after):
                if before != after:
                    failed.append("%s %s is %s, was %s" % (port, check, after, before))
                continue
            move = float(after) - float(before)
            if options.changed and re.search(options.changed, port):
                if abs(move) > options.tolerance + 1e-9:
                    print("ports: %s %s slack moved by %+.3f ns (%s to %s), changed by the patch"
                          % (port, check, move, before, after))
                if float(after) < 0:
                    failed.append("%s %s slack is %s" % (port, check, after))
                continue
            worst[index] = max(worst[index], abs(move))
            if abs(move) > options.tolerance + 1e-9:
                failed.append("%s %s slack moved by %+.3f ns (%s to %s)" % (port, check, move, before, after))

    for message in failed:
        print("FAIL ports: %s" % message)
    print("ports: %d compared, largest move of the others %.3f ns setup and %.3f ns hold, tolerance %.3f ns"
          % (len(base), worst[0], worst[1], options.tolerance))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
