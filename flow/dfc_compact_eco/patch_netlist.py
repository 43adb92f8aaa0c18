#!/usr/bin/env python3
# ----------------------------------------------------------------------
# patch_netlist.py
# Patch gates as new cells in a flat netlist
# ----------------------------------------------------------------------

"""Writes a copy of a flat netlist with the gates of the patch that feed
the named register pins added as new cells and those pins moved, for
equivalence runs that mend one changed point at a time. The patch is the
one that the mapping resolved. Tie inputs read 1'b0."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from map_spares import CELL_PREFIX, INPUTS, NEW_NET, OUTPUTS, PatchError, read_patch  # noqa: E402


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
        return name
    return "\\" + name + " "


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--sinks", default="all", help="register pins (INSTANCE/PIN) by comma, or all")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    gates, sinks = read_patch(options.patch)
    if any("choices" in gate for gate in gates):
        raise PatchError("the patch still holds either/or blocks")
    if options.sinks != "all":
        wanted = set(options.sinks.split(","))
        unknown = wanted - {"%s/%s" % (sink["instance"], sink["pin"]) for sink in sinks}
        if unknown:
            raise PatchError("no sinks %s in the patch" % ", ".join(sorted(unknown)))
        sinks = [sink for sink in sinks if "%s/%s" % (sink["instance"], sink["pin"]) in wanted]

    # The gates in the fan-in of those sinks, through new nets
    drivers = {gate["pins"][pin]: gate for gate in gates for pin in OUTPUTS[gate["cell"]]}
    needed, pending = set(), [sink["new"] for sink in sinks]
    while pending:
        gate = drivers.get(pending.pop())
        if gate is None or gate["name"] in needed:
            continue
        needed.add(gate["name"])
        pending += [net for pin, net in gate["pins"].items() if pin in INPUTS[gate["cell"]] and NEW_NET.match(net)]
    gates = [gate for gate in gates if gate["name"] in needed]
    driven = {net for gate in gates for net in gate["pins"].values() if NEW_NET.match(net)}

    text = open(options.netlist).read()
    lines = []
    for gate in gates:
        pins = []
        for pin, net in sorted(gate["pins"].items()):
            pins.append(".%s(%s)" % (pin, "1'b0" if net == "tie" else verilog_name(net)))
        lines.append(" %s%s %s (%s);" % (CELL_PREFIX, gate["cell"], verilog_name("eco_" + gate["name"]),
                                         ", ".join(pins)))

    # Each sink pin leaves its old net for the new one
    for sink in sinks:
        head = re.search(r"\s%s\s*\(" % re.escape(verilog_name(sink["instance"])), text)
        if not head:
            raise PatchError("no instance %s in the netlist" % sink["instance"])
        close = text.index(");", head.end())
        body = text[head.end():close]
        old = r"\.%s\(\s*%s\s*\)" % (sink["pin"], re.escape(verilog_name(sink["old"]).strip()))
        body, count = re.subn(old, ".%s(%s)" % (sink["pin"], verilog_name(sink["new"])), body)
        if count != 1:
            raise PatchError("%s/%s is not on %s" % (sink["instance"], sink["pin"], sink["old"]))
        text = text[:head.end()] + body + text[close:]

    # New wires are declared ahead of any use, after the port list
    header = text.index(");", text.index("module")) + 2
    wires = "".join("\n wire %s;" % verilog_name(net) for net in sorted(driven))
    end = text.rindex("endmodule")
    with open(options.out, "w") as handle:
        handle.write(text[:header] + wires + text[header:end] + "\n".join(lines) + "\n" + text[end:])
    print("patch netlist: %d gates and %d register pins of the patch in %s" % (len(gates), len(sinks), options.out))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except PatchError as error:
        print("FAIL patch netlist: %s" % error)
        sys.exit(1)
