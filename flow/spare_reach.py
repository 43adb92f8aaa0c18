#!/usr/bin/env python3
# ----------------------------------------------------------------------
# spare_reach.py
# Distance that a spare-cell fix can afford
# ----------------------------------------------------------------------

"""Derive the spare groups' reach from the slow corner's Liberty.

A fix that moves one gate's work to a spare adds the spare gate and two
legs of wire: from the source net to the spare, driven by the source's own
gate, and from the spare back to the load. Both drivers are the mix's
two-input NAND at drive 1. The reach is the leg length at which the added
delay (the spare's delay at its leg's load, the source's extra delay for
its leg, and both legs' own RC) reaches the budget.

Usage:
    spare_reach.py LIBERTY SET_RC [--budget NS] [--slew NS]
"""

import argparse
import bisect
import re
import sys


def cell_text(liberty, name):
    start = liberty.find(f'cell ("{name}")')
    if start < 0:
        sys.exit(f"spare_reach: no cell {name}")
    end = liberty.find("\n    cell (", start + 10)
    return liberty[start:end]


def table(text, pin, kind):
    start = text.find(f'pin ("{pin}")')
    match = re.search(kind + r'\s*\("[^"]*"\)\s*\{\s*index_1\s*\("([^"]*)"\);\s*index_2\s*\("([^"]*)"\);'
                      r'\s*values\s*\((.*?)\);', text[start:], re.S)
    if start < 0 or not match:
        sys.exit(f"spare_reach: no {kind} table on pin {pin}")
    slews = [float(value) for value in match.group(1).split(",")]
    loads = [float(value) for value in match.group(2).split(",")]
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', match.group(3))]
    return slews, loads, rows


def lookup(data, slew, load):
    slews, loads, rows = data

    def bracket(axis, value):
        upper = max(1, min(len(axis) - 1, bisect.bisect_left(axis, value)))
        return upper - 1, upper

    def line(x0, x1, y0, y1, x):
        return y0 + (y1 - y0) * (x - x0) / (x1 - x0)

    s0, s1 = bracket(slews, slew)
    l0, l1 = bracket(loads, load)
    low = line(loads[l0], loads[l1], rows[s0][l0], rows[s0][l1], load)
    high = line(loads[l0], loads[l1], rows[s1][l0], rows[s1][l1], load)
    return line(slews[s0], slews[s1], low, high, slew)


def layer_values(path, layer):
    text = open(path).read()
    match = re.search(r"set_layer_rc\s+-layer\s+" + layer +
                      r"\s+-capacitance\s+(\S+)\s+-resistance\s+(\S+)", text)
    if not match:
        sys.exit(f"spare_reach: no values for {layer} in {path}")
    return float(match.group(1)), float(match.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("liberty")
    parser.add_argument("set_rc")
    parser.add_argument("--budget", type=float, default=1.5,
                        help="ns, the setup slack that 98%% of the endpoints hold at ss")
    parser.add_argument("--slew", type=float, default=0.3, help="ns at the gates' inputs")
    args = parser.parse_args()

    liberty = open(args.liberty).read()
    gate = cell_text(liberty, "sky130_fd_sc_hd__nand2_1")
    pin_load = float(re.search(r'pin \("A"\)\s*\{.*?\n\s*capacitance\s*:\s*([\d.]+)', gate, re.S).group(1))
    delay = [table(gate, "Y", kind) for kind in ("cell_rise", "cell_fall")]
    slew = [table(gate, "Y", kind) for kind in ("rise_transition", "fall_transition")]

    # Fix routes run on met2 and met3, one leg on each on average
    cap2, res2 = layer_values(args.set_rc, "met2")
    cap3, res3 = layer_values(args.set_rc, "met3")
    cap = (cap2 + cap3) / 2.0          # pF/um
    res = max(res2, res3)              # kohm/um

    def gate_delay(load):
        return max(lookup(data, args.slew, load) for data in delay)

    def gate_slew(slew_in, load):
        return max(lookup(data, slew_in, load) for data in slew)

    def added(length):
        leg = cap * length
        source = gate_delay(2 * pin_load + leg) - gate_delay(pin_load)
        source_slew = gate_slew(args.slew, 2 * pin_load + leg)
        spare = max(lookup(data, source_slew, pin_load + leg) for data in delay)
        wire = 2 * 0.5 * res * cap * length * length
        return spare + source + wire

    low, high = 0.0, 5000.0
    if added(low) > args.budget:
        sys.exit("spare_reach: the spare gate alone exceeds the budget")
    for _ in range(60):
        middle = (low + high) / 2.0
        if added(middle) > args.budget:
            high = middle
        else:
            low = middle
    reach = low
    out_slew = gate_slew(gate_slew(args.slew, 2 * pin_load + cap * reach), pin_load + cap * reach)

    print(f"wire             {cap * 1000:.4f} fF/um, {res * 1000:.3f} ohm/um")
    print(f"budget           {args.budget:.3f} ns at {args.slew:.2f} ns input slew")
    print(f"spare nand2_1    {gate_delay(pin_load):.3f} ns unloaded")
    print(f"reach            {reach:.0f} um per leg, spare output slew {out_slew:.3f} ns")
    for length in (100, 200, reach, 300, 400):
        print(f"  leg {length:5.0f} um  added {added(length):.3f} ns")


if __name__ == "__main__":
    main()
