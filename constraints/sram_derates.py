#!/usr/bin/env python3
# ----------------------------------------------------------------------
# sram_derates.py
# SRAM corner derates from the standard-cell Liberty
# ----------------------------------------------------------------------
"""Derive the SRAM macros' derates at each corner.

The SRAM macros have a typical Liberty view only. Their periphery is
built from the same devices as the standard cells, so the ratio of a
corner's delay to the typical delay over a set of representative cell
arcs stands in for the macros' own corner behaviour.

Usage:
    sram_derates.py [--pdk-root DIR] [--out FILE] [--check] [--report]
"""

import argparse
import os
import re
import sys

CORNERS = {
    "slow": "ss_100C_1v60",
    "typical": "tt_025C_1v80",
    "fast": "ff_n40C_1v95",
}

# Arcs that stand for the macro periphery
DELAY_ARCS = [
    # registered inputs and the read data latch
    ("sky130_fd_sc_hd__dfxtp_1", "CLK", "Q"),
    # address, data and output buffers
    ("sky130_fd_sc_hd__buf_2", "A", "X"),
    ("sky130_fd_sc_hd__buf_4", "A", "X"),
    ("sky130_fd_sc_hd__buf_8", "A", "X"),
    # word line drivers
    ("sky130_fd_sc_hd__inv_2", "A", "Y"),
    ("sky130_fd_sc_hd__inv_4", "A", "Y"),
    # row and column decoders
    ("sky130_fd_sc_hd__nand2_1", "A", "Y"),
    ("sky130_fd_sc_hd__nand3_1", "A", "Y"),
    ("sky130_fd_sc_hd__nor2_1", "A", "Y"),
]

# Setup of the registered inputs
CHECK_ARCS = [
    ("sky130_fd_sc_hd__dfxtp_1", "CLK", "D", "setup_rising"),
]

# Operating point of the delay tables: an input slew and a load that
# are typical of a buffered address or data net into a macro
INPUT_SLEW_NS = 0.15
LOAD_PF = 0.010

# Data pin slew and clock slew of the constraint tables
CHECK_DATA_SLEW_NS = 0.15
CHECK_CLOCK_SLEW_NS = 0.15

# Every derate keeps at least this much either way
FLOOR = 0.10


# ----------------------------------------------------------------------
# Liberty reading
# ----------------------------------------------------------------------

def read_groups(path, cells):
    """Return {cell: text} for the named cells of a Liberty file."""
    with open(path) as handle:
        text = handle.read()
    found = {}
    for cell in cells:
        match = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(cell), text)
        if not match:
            raise SystemExit(f"error: cell {cell} not found in {path}")
        found[cell] = text[match.start():close_brace(text, match.end() - 1)]
    return found


def close_brace(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise SystemExit("error: unbalanced braces in Liberty")


def subgroups(text, keyword):
    """Yield (argument, body) of every group named keyword in text."""
    for match in re.finditer(r'\b%s\s*\(([^)]*)\)\s*\{' % keyword, text):
        end = close_brace(text, match.end() - 1)
        yield match.group(1).strip().strip('"'), text[match.end():end - 1]


def numbers(body, name):
    match = re.search(r'\b%s\s*\(\s*"([^)]*)"\s*\)' % name, body)
    if not match:
        return None
    return [float(value) for value in re.split(r'[",\s\\]+', match.group(1)) if value]


def table(body):
    index_1 = numbers(body, "index_1")
    index_2 = numbers(body, "index_2")
    match = re.search(r'\bvalues\s*\((.*?)\)\s*;', body, re.S)
    if index_1 is None or match is None:
        raise SystemExit("error: table without index or values")
    values = [float(value) for value in re.split(r'[",\s\\]+', match.group(1)) if value]
    if index_2 is None:
        index_2 = [0.0]
    if len(values) != len(index_1) * len(index_2):
        raise SystemExit("error: table size does not match its indices")
    rows = [values[row * len(index_2):(row + 1) * len(index_2)] for row in range(len(index_1))]
    return index_1, index_2, rows


def interpolate(index, value):
    """Bracketing positions and weight, extrapolating at the ends."""
    if len(index) == 1:
        return 0, 0, 0.0
    for position in range(len(index) - 1):
        if value <= index[position + 1] or position == len(index) - 2:
            low, high = index[position], index[position + 1]
            return position, position + 1, (value - low) / (high - low)
    raise SystemExit("error: empty index")


def lookup(table_data, first, second):
    index_1, index_2, rows = table_data
    a0, a1, wa = interpolate(index_1, first)
    b0, b1, wb = interpolate(index_2, second)
    low = rows[a0][b0] * (1 - wb) + rows[a0][b1] * wb
    high = rows[a1][b0] * (1 - wb) + rows[a1][b1] * wb
    return low * (1 - wa) + high * wa


def timing_groups(cell_text, output_pin, related_pin, timing_type=None):
    for pin_name, pin_body in subgroups(cell_text, "pin"):
        if pin_name != output_pin:
            continue
        for _, timing_body in subgroups(pin_body, "timing"):
            related = re.search(r'\brelated_pin\s*:\s*"?([^";]+)"?\s*;', timing_body)
            kind = re.search(r'\btiming_type\s*:\s*"?([^";]+)"?\s*;', timing_body)
            if not related or related.group(1).strip() != related_pin:
                continue
            if timing_type and (not kind or kind.group(1).strip() != timing_type):
                continue
            yield timing_body


def arc_delay(cell_text, related_pin, output_pin):
    """Mean of the rise and fall delay at the operating point."""
    delays = []
    for body in timing_groups(cell_text, output_pin, related_pin):
        for kind in ("cell_rise", "cell_fall"):
            for _, table_body in subgroups(body, kind):
                delays.append(lookup(table(table_body), INPUT_SLEW_NS, LOAD_PF))
    if not delays:
        raise SystemExit(f"error: no delay arc {related_pin} -> {output_pin}")
    return sum(delays) / len(delays)


def check_value(cell_text, related_pin, data_pin, timing_type):
    values = []
    for body in timing_groups(cell_text, data_pin, related_pin, timing_type):
        for kind in ("rise_constraint", "fall_constraint"):
            for _, table_body in subgroups(body, kind):
                values.append(lookup(table(table_body), CHECK_DATA_SLEW_NS, CHECK_CLOCK_SLEW_NS))
    if not values:
        raise SystemExit(f"error: no {timing_type} check on {data_pin}")
    return max(values)


# ----------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------

def ratios(pdk_root):
    lib_dir = os.path.join(pdk_root, "sky130A", "libs.ref", "sky130_fd_sc_hd", "lib")
    cells = sorted({arc[0] for arc in DELAY_ARCS + CHECK_ARCS})
    texts = {}
    for role, corner in CORNERS.items():
        path = os.path.join(lib_dir, f"sky130_fd_sc_hd__{corner}.lib")
        if not os.path.isfile(path):
            raise SystemExit(f"error: {path} not found")
        texts[role] = read_groups(path, cells)

    rows = []
    for cell, related, output in DELAY_ARCS:
        values = {role: arc_delay(texts[role][cell], related, output) for role in CORNERS}
        rows.append((f"{cell.split('__')[1]} {related}->{output}", "delay", values))
    for cell, related, data, kind in CHECK_ARCS:
        values = {role: check_value(texts[role][cell], related, data, kind) for role in CORNERS}
        rows.append((f"{cell.split('__')[1]} {data} {kind}", "check", values))
    return rows


def derates(rows):
    """Early and late figures of each role, for delays and for checks.

    A delay is made longer by the late figure and shorter by the early
    one. A check is only ever made larger: the setup check by the slow
    corner's ratio, and the hold check by the floor at every corner,
    because a smaller hold requirement would relax it.
    """
    figures = {}
    extremes = {}
    for kind in ("delay", "check"):
        chosen = [values for _, row_kind, values in rows if row_kind == kind]
        slow = max(values["slow"] / values["typical"] for values in chosen)
        fast = min(values["fast"] / values["typical"] for values in chosen)
        extremes[kind] = (slow, fast)
        late_slow = max(1.0 + FLOOR, round_up(slow))
        if kind == "delay":
            early = {"slow": 1.0 - FLOOR, "typical": 1.0 - FLOOR,
                     "fast": min(1.0 - FLOOR, round_down(fast))}
        else:
            early = {role: 1.0 + FLOOR for role in CORNERS}
        figures[kind] = {
            "slow": (early["slow"], late_slow),
            "typical": (early["typical"], 1.0 + FLOOR),
            "fast": (early["fast"], 1.0 + FLOOR),
        }
    return figures, extremes


def round_up(value):
    return int(value * 100 + 0.999999) / 100.0


def round_down(value):
    return int(value * 100) / 100.0


def render(rows, figures, extremes):
    lines = [
        "# ----------------------------------------------------------------------",
        "# dfc_sram_derates.tcl",
        "# SRAM derates by corner",
        "# ----------------------------------------------------------------------",
        "",
        "# Generated by constraints/sram_derates.py from the standard-cell",
        "# Liberty; do not edit. Ratio of each corner to the typical corner,",
        f"# delays at an input slew of {INPUT_SLEW_NS} ns and a load of {LOAD_PF} pF,",
        f"# checks at a data and clock slew of {CHECK_DATA_SLEW_NS} ns:",
        "#",
        "#   arc                                 slow    fast",
    ]
    for name, _, values in rows:
        lines.append("#   %-34s %6.3f  %6.3f" % (name, values["slow"] / values["typical"],
                                                   values["fast"] / values["typical"]))
    lines.append("#")
    for kind in ("delay", "check"):
        slow, fast = extremes[kind]
        lines.append(f"#   {kind} arcs: largest slow ratio {slow:.3f}, smallest fast ratio {fast:.3f}")
    lines += [
        "",
        "# role      delay early/late   check early/late",
        "set sram_derate_table {",
    ]
    for role in ("slow", "typical", "fast"):
        delay = figures["delay"][role]
        check = figures["check"][role]
        lines.append("    %-9s {%.2f %.2f          %.2f %.2f}" % (role, *delay, *check))
    lines += ["}", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="SRAM corner derates from the cell Liberty")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "dfc_sram_derates.tcl"))
    parser.add_argument("--check", action="store_true", help="compare with the committed file")
    arguments = parser.parse_args()

    rows = ratios(arguments.pdk_root)
    figures, extremes = derates(rows)
    text = render(rows, figures, extremes)
    print(text)
    if arguments.check:
        with open(arguments.out) as handle:
            if handle.read() != text:
                print(f"FAIL {arguments.out} differs from the derivation", file=sys.stderr)
                return 1
        print(f"PASS {arguments.out} matches the derivation")
        return 0
    with open(arguments.out, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
