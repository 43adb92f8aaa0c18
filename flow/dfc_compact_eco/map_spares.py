#!/usr/bin/env python3
# ----------------------------------------------------------------------
# map_spares.py
# Patch gates onto the nearest free spare cells
# ----------------------------------------------------------------------

"""Maps the gates of a functional patch onto free spare cells of a routed
layout and writes the connection edits that the ECO stage makes.

A spare is free while every input is on its group's tie net and every
output is open. Each gate goes to the free spare of its type with the
least summed Manhattan distance to the nets it joins: the nearest pin of
each old net, and every other pin of each new net (the registers and the
other gates of the patch). Nothing but the spares' pins and the register
pins that the patch names is connected anew.
"""

import argparse
import re
import sys
from collections import defaultdict

CELL_PREFIX = "sky130_fd_sc_hd__"
SPARE = re.compile(r"^spare_(\d+)_(\w+?)_(\d+)$")
TIE_NET = "spare_%s_lo"
NEW_NET = re.compile(r"^eco_\w+$")

# Pin directions of the spare types, from the cell library
OUTPUTS = {"inv_2": ["Y"], "nand2_1": ["Y"], "nor2_1": ["Y"], "a21oi_1": ["Y"],
           "mux2_1": ["X"], "buf_4": ["X"], "dfrtp_1": ["Q"], "conb_1": ["HI", "LO"]}
INPUTS = {"inv_2": ["A"], "nand2_1": ["A", "B"], "nor2_1": ["A", "B"], "a21oi_1": ["A1", "A2", "B1"],
          "mux2_1": ["A0", "A1", "S"], "buf_4": ["A"], "dfrtp_1": ["CLK", "D", "RESET_B"]}
SHORT_TYPE = {"inv": "inv_2", "nand2": "nand2_1", "nor2": "nor2_1", "a21oi": "a21oi_1",
              "mux2": "mux2_1", "buf": "buf_4"}


class PatchError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    """Instance centres in um, and each net's pins, from a DEF."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    places, masters = {}, {}
    for name, master, x, y in re.findall(
            r"^\s*- (\S+) (\S+)(?: \+ \w+)* \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components, re.M):
        width, height = sizes.get(master, (0.0, 0.0))
        name = plain(name)
        places[name] = (int(x) / units + width / 2, int(y) / units + height / 2)
        masters[name] = master
    nets, pin_net, routing = {}, {}, {}
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    for statement in section.split(" ;\n"):
        found = re.match(r"\s*- (\S+)", statement)
        if not found:
            continue
        net = plain(found.group(1))
        head = re.split(r"\s\+ ", statement, maxsplit=1)[0]
        pins = [(plain(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        nets[net] = pins
        for pin in pins:
            pin_net[pin] = net
        routing[net] = sorted(set(re.findall(r"(?:ROUTED|NEW) (met\d)", statement)))
    return places, masters, nets, pin_net, routing


def read_patch(path):
    """Gates and sinks, with each either/or block as a list of choices."""
    gates, sinks = [], []
    block = None
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words == ["either"]:
            if block is not None:
                raise PatchError("line %d: either inside either" % number)
            block = [[]]
        elif words == ["or"]:
            if block is None:
                raise PatchError("line %d: or without either" % number)
            block.append([])
        elif words == ["end"]:
            if block is None:
                raise PatchError("line %d: end without either" % number)
            gates.append({"choices": block, "line": number})
            block = None
        elif words[0] == "gate" and len(words) >= 4:
            name, kind = words[1], words[2]
            if kind not in SHORT_TYPE:
                raise PatchError("line %d: no spare type %s" % (number, kind))
            pins = dict(word.split("=", 1) for word in words[3:])
            cell = SHORT_TYPE[kind]
            expected = set(OUTPUTS[cell]) | set(INPUTS[cell])
            if set(pins) != expected:
                raise PatchError("line %d: %s needs the pins %s" % (number, kind, " ".join(sorted(expected))))
            gate = {"name": name, "kind": kind, "cell": cell, "pins": pins, "line": number}
            (block[-1] if block is not None else gates).append(gate)
        elif words[0] == "sink" and len(words) == 4 and block is None:
            instance, pin = words[1].rsplit("/", 1)
            sinks.append({"instance": instance, "pin": pin, "old": words[2], "new": words[3], "line": number})
        else:
            raise PatchError("line %d: neither a gate, a sink nor a block word: %s" % (number, line.strip()))
    if block is not None:
        raise PatchError("either without end")
    return gates, sinks


def pin_nets(gates, sinks, pin_net):
    """Nets written as @INSTANCE/PIN become the net on that pin, so that the
    patch can name a signal by the gate that reads it, buffered or not."""
    for gate in [gate for item in gates for gate in
                 ([gate for choice in item["choices"] for gate in choice] if "choices" in item else [item])]:
        for pin, net in gate["pins"].items():
            if net.startswith("@"):
                instance, other = net[1:].rsplit("/", 1)
                if (instance, other) not in pin_net:
                    raise PatchError("line %d: %s is on no net in the layout" % (gate["line"], net))
                gate["pins"][pin] = pin_net[(instance, other)]


def resolve(gates, nets, routing, held_layers):
    """The first choice of each block whose old nets all lie in the layout
    below the held layers. Returns the gates and the choices taken."""
    resolved, taken = [], []
    for item in gates:
        if "choices" not in item:
            resolved.append(item)
            continue
        reasons = []
        for index, choice in enumerate(item["choices"]):
            blocked = sorted({net for gate in choice for net in gate["pins"].values()
                              if net != "tie" and not NEW_NET.match(net)
                              and (net not in nets or set(routing[net]) & held_layers)})
            if not blocked:
                resolved.extend(choice)
                taken.append((item["line"], index + 1, reasons))
                break
            reasons.append("choice %d: %s" % (index + 1, ", ".join(blocked)))
        else:
            raise PatchError("block ending at line %d: every choice needs a net that is missing or held (%s)"
                             % (item["line"], "; ".join(reasons)))
    return resolved, taken


def write_patch(path, gates, sinks):
    with open(path, "w") as handle:
        handle.write("# The patch with one choice of each block, as mapped\n")
        for gate in gates:
            handle.write("gate %s %s %s\n" % (gate["name"], gate["kind"],
                                               " ".join("%s=%s" % pin for pin in sorted(gate["pins"].items()))))
        for sink in sinks:
            handle.write("sink %s/%s %s %s\n" % (sink["instance"], sink["pin"], sink["old"], sink["new"]))


# ----------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------

def free_spares(masters, pin_net):
    free = defaultdict(list)
    for name, master in masters.items():
        found = SPARE.match(name)
        if not found or master != CELL_PREFIX + found.group(2) or found.group(2) not in INPUTS:
            continue
        group, cell = found.group(1), found.group(2)
        tied = all(pin_net.get((name, pin)) == TIE_NET % group for pin in INPUTS[cell])
        opened = all((name, pin) not in pin_net for pin in OUTPUTS[cell])
        if tied and opened:
            free[cell].append(name)
    return free


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def map_gates(gates, sinks, places, nets, free):
    """{gate: (spare, {net: distance})}.

    Gates are first placed in the patch's order, each near what it joins
    so far. Then each in turn is placed again with all the others in
    place, until no gate moves, so that a gate also sits near the gates
    that read it. An old net counts by its nearest pin, a new net by the
    distance to each of its other pins, since it is routed to all of them.
    """
    sink_places = defaultdict(list)
    for sink in sinks:
        sink_places[sink["new"]].append(places[sink["instance"]])

    def best_spare(gate, chosen):
        others = defaultdict(list)
        for name, (spare, _) in chosen.items():
            if name == gate["name"]:
                continue
            for net in {net for one in gates if one["name"] == name for net in one["pins"].values()}:
                others[net].append(places[spare])
        taken = {spare for name, (spare, _) in chosen.items() if name != gate["name"]}
        best = None
        for spare in free[gate["cell"]]:
            if spare in taken:
                continue
            spread = {}
            for net in set(gate["pins"].values()) - {"tie"}:
                if NEW_NET.match(net):
                    points = sink_places[net] + others[net]
                    if points:
                        spread[net] = sum(distance(places[spare], point) for point in points)
                else:
                    spread[net] = min(distance(places[spare], places[instance])
                                      for instance, _ in nets[net] if instance in places)
            cost = sum(spread.values())
            if best is None or (cost, spare) < (best[0], best[1]):
                best = (cost, spare, spread)
        if best is None:
            raise PatchError("no free %s is left for gate %s" % (gate["cell"], gate["name"]))
        return best[1], best[2]

    chosen = {}
    for gate in gates:
        chosen[gate["name"]] = best_spare(gate, chosen)
    for _ in range(20):
        moved = False
        for gate in gates:
            spare, spread = best_spare(gate, chosen)
            moved |= spare != chosen[gate["name"]][0]
            chosen[gate["name"]] = (spare, spread)
        if not moved:
            break
    else:
        raise PatchError("the placement of the gates did not settle in 20 rounds")
    return chosen


# ----------------------------------------------------------------------
# Checks of the patch against the layout
# ----------------------------------------------------------------------

def check_patch(gates, sinks, nets, pin_net, routing, held_layers):
    errors = []
    drivers = defaultdict(list)
    for gate in gates:
        for pin in OUTPUTS[gate["cell"]]:
            drivers[gate["pins"][pin]].append(gate["name"])
    for gate in gates:
        for pin in INPUTS[gate["cell"]]:
            net = gate["pins"][pin]
            if net == "tie":
                continue
            if NEW_NET.match(net):
                if not drivers.get(net):
                    errors.append("gate %s: new net %s has no driver in the patch" % (gate["name"], net))
            elif net not in nets:
                errors.append("gate %s: net %s is not in the layout" % (gate["name"], net))
            elif set(routing[net]) & held_layers:
                errors.append("gate %s: net %s is routed on %s, which the ECO holds"
                              % (gate["name"], net, ", ".join(sorted(set(routing[net]) & held_layers))))
        for pin in OUTPUTS[gate["cell"]]:
            net = gate["pins"][pin]
            if not NEW_NET.match(net):
                errors.append("gate %s: output net %s must be a new eco_ net" % (gate["name"], net))
            elif len(drivers[net]) > 1:
                errors.append("net %s has several drivers: %s" % (net, " ".join(drivers[net])))
    for sink in sinks:
        key = (sink["instance"], sink["pin"])
        if pin_net.get(key) != sink["old"]:
            errors.append("sink %s/%s is on %s, not %s" % (*key, pin_net.get(key, "no net"), sink["old"]))
        if sink["old"] in nets and set(routing[sink["old"]]) & held_layers:
            errors.append("sink net %s is routed on a held layer" % sink["old"])
        if not drivers.get(sink["new"]):
            errors.append("sink %s/%s: new net %s has no driver" % (*key, sink["new"]))
    return errors


# ----------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="routed base layout")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for cell sizes")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--held-layers", default="met4 met5", help="layers whose nets may not change")
    parser.add_argument("--max-nets", type=int, required=True, help="bound on the nets that the patch reroutes")
    parser.add_argument("--edits", required=True, help="connection edits for the layout stage")
    parser.add_argument("--report", required=True, help="spares used and nets touched")
    parser.add_argument("--resolved", required=True, help="the patch with the choices taken")
    options = parser.parse_args()

    try:
        gates, sinks = read_patch(options.patch)
        places, masters, nets, pin_net, routing = read_def(options.def_file, read_sizes(options.lef))
        held_layers = set(options.held_layers.split())
        pin_nets(gates, sinks, pin_net)
        gates, taken = resolve(gates, nets, routing, held_layers)
        for line, choice, reasons in taken:
            print("block ending at line %d: choice %d%s" % (line, choice,
                  " (%s)" % "; ".join(reasons) if reasons else ""))
        errors = check_patch(gates, sinks, nets, pin_net, routing, held_layers)
        if errors:
            raise PatchError("\n".join(errors))
        free = free_spares(masters, pin_net)
        chosen = map_gates(gates, sinks, places, nets, free)
    except (PatchError, KeyError) as error:
        print("FAIL map spares: %s" % error)
        return 1

    # Edits: new nets, spare pins moved off their tie net, register pins
    edits = []
    new_nets = sorted({net for gate in gates for net in gate["pins"].values() if NEW_NET.match(net)})
    for net in new_nets:
        edits.append(("create", "-", "-", net))
    source_nets, tie_nets = set(), set()
    for gate in gates:
        spare = chosen[gate["name"]][0]
        group = SPARE.match(spare).group(1)
        for pin, net in sorted(gate["pins"].items()):
            if net == "tie":
                continue
            edits.append(("connect", spare, pin, net))
            if pin in INPUTS[gate["cell"]]:
                tie_nets.add(TIE_NET % group)
                if not NEW_NET.match(net):
                    source_nets.add(net)
    sink_nets = set()
    for sink in sinks:
        edits.append(("connect", sink["instance"], sink["pin"], sink["new"]))
        sink_nets.add(sink["old"])

    # Nets whose wires go: the tie nets and the nets that lose a register
    # pin, because their wires still reach the pins they lose. Source nets
    # keep their wires and gain a branch.
    for net in sorted(tie_nets | sink_nets):
        edits.append(("reroute", "-", "-", net))
    for net in sorted(source_nets - sink_nets):
        edits.append(("extend", "-", "-", net))

    with open(options.edits, "w") as handle:
        handle.write("# action\tinstance\tpin\tnet\n")
        for row in edits:
            handle.write("\t".join(row) + "\n")

    bound = len(new_nets) + len(source_nets | sink_nets) + len(tie_nets)
    if bound > options.max_nets:
        print("FAIL map spares: the patch reroutes %d nets, over the bound of %d" % (bound, options.max_nets))
        return 1
    write_patch(options.resolved, gates, sinks)
    with open(options.report, "w") as handle:
        handle.write("# gate\tspare\tcell\tgroup\tdistance_um\tfarthest_um\n")
        for gate in gates:
            spare, spread = chosen[gate["name"]]
            handle.write("%s\t%s\t%s\t%s\t%.1f\t%.1f\n" % (
                gate["name"], spare, gate["cell"], SPARE.match(spare).group(1),
                sum(spread.values()), max(spread.values(), default=0.0)))
        handle.write("# new nets %d, source nets %d, sink nets %d, tie nets %d, nets rerouted at most %d\n"
                     % (len(new_nets), len(source_nets - sink_nets), len(sink_nets), len(tie_nets), bound))
        handle.write("# used %s\n" % ",".join(chosen[gate["name"]][0] for gate in gates))

    print(open(options.report).read(), end="")
    print("map spares: %d gates on %d spares, %d nets rerouted at most" % (len(gates), len(chosen), bound))
    return 0


if __name__ == "__main__":
    sys.exit(main())
