#!/usr/bin/env python3
# ----------------------------------------------------------------------
# sram_windows.py
# SRAM clock pin windows from the SRAM path reports
# ----------------------------------------------------------------------

"""Each SRAM clock pin's window at each corner, from the SRAM path report
of that corner (flow/sram_paths.tcl): how much earlier and how much later
the pin's clock could arrive before a path into or out of its port fails.

An earlier clock takes setup time from the port's inputs and hold time
from its read data, and where a clock gate drives the pin, setup time from
the gate's enable, because the gate's clock moves with the pin's. A later
clock takes hold time from the inputs, the read data's setup time and
the enable's hold time. Each bound is the smallest of those slacks
at the corner, with the pin group that sets it.
"""

import argparse
import sys

PORT_INPUTS = {"0": ["addr0", "din0", "wmask0", "csb0", "web0"], "1": ["addr1", "csb1"]}


def read_report(path):
    slacks = {}
    with open(path) as report:
        header = report.readline().split()
        if header != ["macro", "pins", "setup_ns", "hold_ns"]:
            sys.exit(f"sram_windows: {path}: unexpected header {header}")
        for number, line in enumerate(report, start=2):
            fields = line.split()
            if len(fields) != 5 or fields[1] not in ("to", "from"):
                sys.exit(f"sram_windows: {path}:{number}: unparsed line")
            macro, _, pins, setup, hold = fields
            slacks[(macro, pins)] = (None if setup == "none" else float(setup),
                                     None if hold == "none" else float(hold))
    if not slacks:
        sys.exit(f"sram_windows: {path}: no path")
    return slacks


def bound(candidates):
    present = [(value, name) for value, name in candidates if value is not None]
    if not present:
        return None
    return min(present)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("reports", nargs="+", help="CORNER=REPORT")
    args = parser.parse_args()

    print(f"{'macro':<38} {'port':<4} {'corner':<13} {'earlier (ns)':>12}  {'set by':<12} {'later (ns)':>10}  {'set by':<12}")
    failures = 0
    for item in args.reports:
        corner, path = item.split("=", 1)
        slacks = read_report(path)
        macros = sorted({macro for macro, _ in slacks})
        for macro in macros:
            for port, inputs in PORT_INPUTS.items():
                output = f"dout{port}"
                gate = f"gate{port}"
                earlier = bound([(slacks.get((macro, name), (None, None))[0], f"{name} setup") for name in inputs]
                                + [(slacks.get((macro, output), (None, None))[1], f"{output} hold")]
                                + [(slacks.get((macro, gate), (None, None))[0], "enable setup")])
                later = bound([(slacks.get((macro, name), (None, None))[1], f"{name} hold") for name in inputs]
                              + [(slacks.get((macro, output), (None, None))[0], f"{output} setup")]
                              + [(slacks.get((macro, gate), (None, None))[1], "enable hold")])
                if earlier is None or later is None:
                    sys.exit(f"sram_windows: {macro} port {port} has no timed path at {corner}")
                if earlier[0] < 0 or later[0] < 0:
                    failures += 1
                print(f"{macro:<38} {port:<4} {corner:<13} {earlier[0]:12.3f}  {earlier[1]:<12} "
                      f"{later[0]:10.3f}  {later[1]:<12}")
    if failures:
        sys.exit(f"sram_windows: {failures} ports have a failing path, so their pins lie outside the window")


if __name__ == "__main__":
    main()
