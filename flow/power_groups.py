#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_groups.py
# Sign-off power by unit, kind and SRAM port
# ----------------------------------------------------------------------

"""Groups the instance power of a sign-off run by unit and by kind.

The kinds are each SRAM port (the energy of its clock edges from the
macro's views, with its clocked edges and accesses on the workload), the
rest of each macro's view power, the stated macro power, clock buffers,
clock gates of SRAM ports and of registers, registers, combinational
logic and physical cells. Clock cells are found by tracing the final
netlist from the clock ports through buffers, inverters and gates.

With --expect FILE the script classifies the instances of a small case and
compares each with the unit and kind that the file gives.
"""

import argparse
import json
import re
import sys
from collections import defaultdict

CLOCK_PORTS = ("core_clk", "report_clk")

BUFFER = re.compile(r"__(clkbuf|clkinv|clkinvlp|clkdlybuf4s\d+|buf|inv|bufbuf|bufinv|dlygate4sd\d|dlymetal6s\d+s)_\d+$")
GATE = re.compile(r"__s?dlclkp_\d+$")
REGISTER = re.compile(r"__(s?df\w*|e?df\w*|sedf\w*|dl[xr]\w*|dlrbn\w*|dlrbp\w*|dlrtn\w*|dlrtp\w*)_\d+$")
PHYSICAL = re.compile(r"__(tapvpwrvgnd|fill|decap|diode|conb|tap)\w*_\d+$")
MACRO = re.compile(r"^sky130_sram_")

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------


def fail(message):
    print(f"power_groups: {message}", file=sys.stderr)
    sys.exit(1)


def clean(name):
    return name.replace("\\", "").strip()


def read_netlist(path):
    """Cells, their pins and the loads of each net, from a flat netlist."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    cells = {}
    loads = defaultdict(list)
    statement = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(),{}]*?|\{[^}]*\})\s*\)", re.S)
    for match in statement.finditer(text):
        cell, inst, body = match.group(1), clean(match.group(2)), match.group(3)
        pins = {}
        for name, net in pin.findall(body):
            pins[name] = clean(net)
        cells[inst] = (cell, pins)
        for name, net in pins.items():
            if net and not net.startswith("{"):
                loads[net].append((inst, name))
    if not cells:
        fail(f"no cell instance read from {path}")
    return cells, loads


def read_instances(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields, not 6")
            rows[clean(fields[0])] = (fields[1], *[float(value) for value in fields[2:]])
    if not rows:
        fail(f"{path}: no instance")
    return rows


def read_activity(path):
    activity = {}
    line_form = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in open(path):
        match = line_form.match(line.strip())
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path}: no pin activity read")
    return activity


def read_edge_energy(paths):
    """Energy of one edge of each macro clock pin, from its Liberty view."""
    energy = {}
    for path in paths:
        text = open(path).read()
        cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
        if not cell:
            fail(f"{path}: no cell")
        for port in ("clk0", "clk1"):
            block = re.search(r"pin\(%s\)\s*\{(.*?)timing\(\)" % port, text, re.S)
            if not block:
                fail(f"{path}: no pin {port}")
            values = [float(value) for value in re.findall(r"(?:rise|fall)_power\(scalar\)\s*\{\s*values\(\"([^\"]+)\"\)", block.group(1))]
            if not values or max(values) != min(values):
                fail(f"{path}: {port} has no single edge energy ({values})")
            energy[(cell.group(1), port)] = values[0] * 1e-12
    return energy

# ----------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------


def trace_clocks(cells, loads):
    """Buffers and gates of every clock tree, and the root of each sink."""
    network = {}
    roots = {}
    for port in CLOCK_PORTS:
        pending = [(port, False)]
        seen = set()
        while pending:
            net, gated = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in loads.get(net, []):
                cell, pins = cells[inst]
                if BUFFER.search(cell) and pin == "A":
                    network[inst] = "clock buffer"
                    pending.append((pins.get("X") or pins.get("Y"), gated))
                elif GATE.search(cell) and pin == "CLK":
                    network[inst] = "clock gate"
                    pending.append((pins["GCLK"], True))
                else:
                    roots[(inst, pin)] = (port, gated)
    for inst, kind in network.items():
        if kind != "clock gate":
            continue
        cell, pins = cells[inst]
        sinks = [load for load in loads.get(pins["GCLK"], []) if MACRO.match(cells[load[0]][0])]
        if sinks:
            network[inst] = "SRAM port gate"
    return network, roots


def unit_of(inst):
    return inst.split(".")[0] if "." in inst else "top"


def kind_of(inst, cell, network):
    if MACRO.match(cell):
        return "SRAM"
    if inst in network:
        return network[inst]
    if PHYSICAL.search(cell):
        return "physical"
    if REGISTER.search(cell):
        return "register"
    return "logic"

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------


def classify(args):
    cells, loads = read_netlist(args.netlist)
    network, roots = trace_clocks(cells, loads)
    return cells, loads, network, roots


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--instances")
    parser.add_argument("--activity")
    parser.add_argument("--liberty", nargs="*", default=[])
    parser.add_argument("--report")
    parser.add_argument("--macro-mw", type=float, default=5.0)
    parser.add_argument("--expect")
    args = parser.parse_args()

    cells, loads, network, roots = classify(args)

    if args.expect:
        failures = 0
        checked = 0
        for number, line in enumerate(open(args.expect), start=1):
            if number == 1 or not line.strip():
                continue
            inst, unit, kind = line.rstrip("\n").split("\t")
            if inst not in cells:
                print(f"FAIL {inst}: not in the netlist")
                failures += 1
                continue
            found = (unit_of(inst), kind_of(inst, cells[inst][0], network))
            checked += 1
            if found != (unit, kind):
                print(f"FAIL {inst}: grouped {found[0]} / {found[1]}, expected {unit} / {kind}")
                failures += 1
            else:
                print(f"PASS {inst}: {unit} / {kind}")
        if checked == 0 or failures:
            print(f"power_groups: {failures} of {checked} instances in the wrong group")
            sys.exit(1)
        print(f"power_groups: {checked} instances in their groups")
        return

    for needed in ("instances", "activity", "report"):
        if getattr(args, needed) is None:
            fail(f"--{needed} is needed for a report")
    rows = read_instances(args.instances)
    activity = read_activity(args.activity)
    energy = read_edge_energy(args.liberty)
    figures = json.load(open(args.report))["figures"]
    seconds = figures["workload_ns"] * 1e-9
    total_mw = figures["power_mw"]

    # The netlist leaves out fill, tap and decap cells, and only those
    missing = [inst for inst, row in rows.items() if inst not in cells and not PHYSICAL.search(row[0])]
    if missing:
        fail(f"{len(missing)} instances of the power table are not in the netlist, such as {missing[0]}")

    groups = defaultdict(float)
    units = defaultdict(lambda: defaultdict(float))
    ports = []
    macros = 0
    registers = defaultdict(lambda: [0, 0.0, 0.0])
    for inst, (cell, internal, switching, leakage, total) in rows.items():
        kind = kind_of(inst, cell, network)
        unit = unit_of(inst)
        if kind == "register":
            clock_pin = "GATE" if "GATE" in cells[inst][1] else "CLK"
            root, gated = roots.get((inst, clock_pin), (None, None))
            if root is None:
                fail(f"register {inst} has its {clock_pin} on no clock tree")
            output = cells[inst][1].get("Q") or cells[inst][1].get("Q_N")
            toggles = activity.get(f"{inst}.Q", activity.get(f"{inst}.Q_N", (0.0, 0.0)))[0]
            entry = registers[(unit, "gated clock" if gated else "tree clock")]
            entry[0] += 1
            entry[1] += total
            entry[2] += toggles / (activity[root][0] / 2)
        if kind != "SRAM":
            groups[kind] += total
            units[unit][kind] += total
            continue
        macros += 1
        edges_w = 0.0
        for port in ("clk0", "clk1"):
            if (cell, port) not in energy:
                fail(f"no Liberty view gives the edge energy of {cell}/{port}")
            density, _ = activity.get(f"{inst}.{port}", (None, None))
            if density is None:
                fail(f"no activity for {inst}.{port}")
            root, _ = roots.get((inst, port), (None, None))
            if root is None:
                fail(f"{inst}/{port} is on no clock tree")
            clock_density = activity[root][0]
            select = "csb" + port[-1]
            _, high = activity.get(f"{inst}.{select}", (None, None))
            if high is None:
                fail(f"no activity for {inst}.{select}")
            power = energy[(cell, port)] * density
            edges_w += power
            cycles = clock_density / 2 * seconds
            clocked = density / 2 * seconds
            accesses = (1.0 - high) * cycles
            ports.append((inst, port, root, cycles, clocked, accesses, power))
        if abs(edges_w - internal) > 0.01 * internal:
            fail(f"{inst}: clock edges give {edges_w * 1e3:.3f} mW, the table {internal * 1e3:.3f} mW of internal power")
        groups["SRAM ports, views"] += edges_w
        groups["SRAM other, views"] += total - edges_w
        units[unit]["SRAM ports, views"] += edges_w
        units[unit]["SRAM other, views"] += total - edges_w
        groups["SRAM stated"] += args.macro_mw * 1e-3
        units[unit]["SRAM stated"] += args.macro_mw * 1e-3

    summed_mw = sum(groups.values()) * 1e3
    if abs(summed_mw - total_mw) > 0.001 * total_mw:
        fail(f"the groups add up to {summed_mw:.3f} mW, the sign-off figure is {total_mw:.3f} mW")

    kinds = ["SRAM stated", "SRAM ports, views", "SRAM other, views", "clock buffer", "clock gate",
             "SRAM port gate", "register", "logic", "physical"]
    print(f"Power by kind on the workload ({figures['workload_ns'] / 1e3:.1f} us, {macros} macros at "
          f"{args.macro_mw:g} mW stated), mW")
    print()
    for kind in kinds:
        print(f"  {kind:<20} {round(groups[kind] * 1e3, 3) + 0.0:9.3f}")
    print(f"  {'total':<20} {summed_mw:9.3f}   (sign-off power_mw {total_mw:.3f})")
    print()

    print("Power by unit and kind, mW")
    print()
    short = ["stated", "ports", "sram_other", "clk_buf", "clk_gate", "sram_gate", "register", "logic", "physical"]
    print(f"  {'unit':<12}" + "".join(f"{name:>11}" for name in short) + f"{'total':>11}")
    for unit in sorted(units):
        values = [round(units[unit][kind] * 1e3, 3) + 0.0 for kind in kinds]
        print(f"  {unit:<12}" + "".join(f"{value:11.3f}" for value in values) + f"{sum(values):11.3f}")
    print()

    print("Registers by unit and clock: count, power, mean output toggles per clock cycle")
    print()
    print(f"  {'unit':<20} {'clock':<12} {'count':>6} {'mW':>8} {'toggles':>8}")
    for (unit, clock), (count, power, toggles) in sorted(registers.items()):
        print(f"  {unit:<20} {clock:<12} {count:6d} {power * 1e3:8.3f} {toggles / count:8.3f}")
    print()

    print("SRAM ports: clock edges and accesses on the workload")
    print()
    print(f"  {'macro':<36} {'port':<5} {'clock':<11} {'cycles':>8} {'clocked':>8} {'accesses':>9} "
          f"{'duty %':>7} {'mW':>7}")
    for inst, port, root, cycles, clocked, accesses, power in sorted(ports):
        print(f"  {inst:<36} {port:<5} {root:<11} {cycles:8.0f} {clocked:8.0f} {accesses:9.0f} "
              f"{100 * clocked / cycles:7.1f} {power * 1e3:7.3f}")
    print(f"  {'all ports':<36} {'':<5} {'':<11} {'':>8} {'':>8} {'':>9} {'':>7} "
          f"{sum(row[-1] for row in ports) * 1e3:7.3f}")


if __name__ == "__main__":
    main()
