#!/usr/bin/env python3
# ----------------------------------------------------------------------
# plant_spare_flop.py
# Netlist copy with one spare flop's pin moved
# ----------------------------------------------------------------------

"""Copy a netlist with the first spare flop's PIN moved onto NET.

Usage:
    plant_spare_flop.py NETLIST PIN NET OUT
"""

import re
import sys


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    netlist, pin, net, out = sys.argv[1:]
    text = open(netlist).read()
    match = re.search(r"sky130_fd_sc_hd__dfrtp_1\s+(spare_\d+_dfrtp_1_0)\s*\((.*?)\);", text, re.S)
    if not match:
        raise SystemExit(f"plant_spare_flop: no spare flop in {netlist}")
    body, count = re.subn(r"\." + pin + r"\(\s*[^()]*?\s*\)", f".{pin}({net})", match.group(2))
    if count != 1:
        raise SystemExit(f"plant_spare_flop: {match.group(1)} has no pin {pin}")
    with open(out, "w") as handle:
        handle.write(text[:match.start(2)] + body + text[match.end(2):])
    print(f"plant_spare_flop: {match.group(1)}/{pin} moved onto {net}")


if __name__ == "__main__":
    main()
