#!/usr/bin/env python3
# ----------------------------------------------------------------------
# cone_diff.py
# Changed register and macro input cones of two netlists
# ----------------------------------------------------------------------

"""Compares the input cones of two flat netlists of one design.

Synthesis numbers its internal nets and cells afresh after any change of
the RTL and may restructure logic far from the change, so the netlists
are compared by function. Each input pin of a register, clock gate or
macro, and each output port, is an end point. Its cone is the logic back
to registers, macros and input ports, which are known by their instance
and port names in both netlists and take the same random values in each.
The cells are evaluated from their Liberty functions over many random
patterns, and an end point whose values differ, or that only one netlist
has, is a change. Equal values are no proof, because a term that needs
many state bits at once is seldom reached, so an end point whose cone is
also built differently goes to the SMT solver (z3), which proves the two
cones equal or finds a change. The changes must be exactly those that
--expect names, one regular expression each.
"""

import argparse
import hashlib
import os
import random
import re
import subprocess
import sys
import tempfile

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
PATTERNS = 8192
MASK = (1 << PATTERNS) - 1


# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------

def compile_function(text):
    """A Liberty function as a Python function of its pins' patterns."""
    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", text)))
    body = text.replace("!", "~").replace("*", "&").replace("+", "|")
    body = re.sub(r"\b([01])\b", lambda match: "MASK" if match.group(1) == "1" else "0", body)
    code = "lambda %s: (%s) & MASK" % (", ".join(names) if names else "", body)
    return names, eval(code, {"MASK": MASK}), text


def smt_function(text, arguments):
    """A Liberty function as an SMT-LIB term, its pins replaced by terms."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!&|^*+()']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            term = "(not %s)" % primary()
        elif token == "(":
            term = either()
            take()
        elif token in ("0", "1"):
            term = "true" if token == "1" else "false"
        else:
            term = arguments[token]
        while peek() == "'":
            take()
            term = "(not %s)" % term
        return term

    def both():
        terms = [primary()]
        while peek() in ("&", "*"):
            take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else "(and %s)" % " ".join(terms)

    def exclusive():
        terms = [both()]
        while peek() == "^":
            take()
            terms.append(both())
        return terms[0] if len(terms) == 1 else "(xor %s)" % " ".join(terms)

    def either():
        terms = [exclusive()]
        while peek() in ("|", "+"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else "(or %s)" % " ".join(terms)

    return either()


def read_liberty(paths):
    """Pin directions and output functions of every cell, and whether it holds state."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open(path, errors="replace") as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)', text)
                if match:
                    cell = cells.setdefault(match.group(1), {"outputs": {}, "inputs": set(),
                                                             "state": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r'(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', text)
                if match:
                    pin = match.group(2)
                    continue
                match = re.match(r'direction\s*:\s*"?(\w+)', text)
                if match and pin is not None:
                    if match.group(1) == "output":
                        cell["outputs"].setdefault(pin, None)
                    else:
                        cell["inputs"].add(pin)
                    continue
                match = re.match(r'function\s*:\s*"([^"]*)"', text)
                if match and pin is not None:
                    cell["outputs"][pin] = compile_function(match.group(1))
                    continue
                # Flip-flops, latches, clock gates and memories hold state
                if re.match(r"(ff|latch|ff_bank|latch_bank|statetable|memory)\s*\(", text) \
                        or re.match(r'(clock_gating_integrated_cell\s*:|clock\s*:\s*"?true)', text):
                    cell["state"] = True
    return cells

# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

def read_netlist(path):
    """Instances as (type, name, {pin: [nets]}), and the ports by direction."""
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = [token.rstrip() for token in TOKEN.findall(text)]

    widths = {}
    ports = {"input": [], "output": []}
    instances = []
    position = 0

    def take_name():
        nonlocal position
        name = tokens[position]
        position += 1
        if position + 2 < len(tokens) and tokens[position] == "[" and tokens[position + 2] == "]":
            name = "%s[%s]" % (name, tokens[position + 1])
            position += 3
        return name

    def expand(name):
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
        return [name]

    def take_expression():
        """Bits of one connection, most significant first."""
        nonlocal position
        if tokens[position] == "{":
            position += 1
            bits = []
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                bits.extend(take_expression())
            position += 1
            return bits
        if "'" in tokens[position]:
            constant = tokens[position]
            position += 1
            size, value = constant.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return ["const:%d" % ((number >> bit) & 1) for bit in range(int(size) - 1, -1, -1)]
        return expand(take_name())

    while position < len(tokens):
        token = tokens[position]
        if token in ("module", "endmodule"):
            while position < len(tokens) and tokens[position] != ";" and token == "module":
                position += 1
            position += 1
            continue
        if token in ("input", "output", "wire", "inout"):
            position += 1
            span = None
            if tokens[position] == "[":
                span = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = tokens[position]
                    if span:
                        widths[name] = span
                    if token in ports:
                        ports[token].extend(expand(name))
                position += 1
            position += 1
            continue

        # cell_type instance_name ( .PIN(expression), ... );
        cell_type = token
        position += 1
        name = tokens[position]
        position += 1
        if tokens[position] != "(":
            raise ValueError("%s: cannot parse near %s %s" % (path, cell_type, name))
        position += 1
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                raise ValueError("%s: positional connection in %s" % (path, name))
            pin = tokens[position + 1]
            position += 3
            bits = [] if tokens[position] == ")" else take_expression()
            position += 1
            pins[pin] = bits
        position += 2
        instances.append((cell_type, name, pins))
    return instances, ports


# ----------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------

def pin_bits(pin, bits):
    if len(bits) == 1:
        return [(pin, bits[0])]
    return [("%s[%d]" % (pin, len(bits) - 1 - index), net) for index, net in enumerate(bits)]


def cut_value(name):
    """Random patterns of a cut point, the same in both netlists."""
    generator = random.Random(name)
    density = generator.choice((1, 2, 2, 2, 3))
    value = generator.getrandbits(PATTERNS)
    # Some cut points are mostly ones or mostly zeros, so that wide
    # equality and all-ones terms are reached too
    for _ in range(density - 1):
        value &= generator.getrandbits(PATTERNS) if generator.random() < 0.5 else MASK
    return value ^ MASK if generator.random() < 0.3 else value


class Design:

    def __init__(self, path, cells):
        self.instances, self.ports = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.end_points = {}
        self.pins_of = {}
        self.inputs = set(self.ports["input"])
        # Fill and tap cells have no pins and often no Liberty view
        self.instances = [instance for instance in self.instances if instance[2]]
        for cell_type, name, pins in self.instances:
            cell = cells.get(cell_type)
            if cell is None:
                raise ValueError("%s: no Liberty view of %s" % (path, cell_type))
            self.pins_of[name] = (cell_type, pins)
            for pin, bits in pins.items():
                for pin_name, net in pin_bits(pin, bits):
                    if pin in cell["outputs"]:
                        self.driver[net] = (name, pin_name, pin)
                    elif cell["state"]:
                        self.end_points["%s/%s" % (name, pin_name)] = net
        for net in self.ports["output"]:
            self.end_points["port " + net] = net
        self.values = {}
        self.shapes = {}
        self.terms = {}
        self.open_nets = set()

    def value(self, start):
        """Patterns of a net, evaluated without recursion."""
        stack = [start]
        while stack:
            net = stack[-1]
            if net in self.values:
                stack.pop()
                continue
            if net.startswith("const:"):
                self.values[net] = MASK if net.endswith("1") else 0
                stack.pop()
                continue
            source = self.driver.get(net)
            if source is None:
                if net not in self.inputs:
                    self.open_nets.add(net)
                self.values[net] = cut_value("input " + net)
                stack.pop()
                continue
            name, pin_name, pin = source
            cell_type, pins = self.pins_of[name]
            cell = self.cells[cell_type]
            if cell["state"]:
                self.values[net] = cut_value("state %s/%s" % (name, pin_name))
                stack.pop()
                continue
            names, function, _ = cell["outputs"][pin]
            arguments = []
            waiting = False
            for input_pin in names:
                input_net = pins[input_pin][0]
                if input_net in self.values:
                    arguments.append(self.values[input_net])
                else:
                    stack.append(input_net)
                    waiting = True
            if waiting:
                continue
            self.values[net] = function(*arguments)
            stack.pop()
        return self.values[start]

    def shape(self, start):
        """Hash of a cone's structure. Buffers are looked through and
        drive strengths are left out, so a cone that synthesis only
        sized or buffered differently keeps its hash."""
        stack = [start]
        while stack:
            net = stack[-1]
            if net in self.shapes:
                stack.pop()
                continue
            source = self.driver.get(net)
            cell_type = self.pins_of[source[0]][0] if source else None
            if source is None or self.cells[cell_type]["state"]:
                self.shapes[net] = "cut %s" % (net if source is None else "%s/%s" % source[:2])
                stack.pop()
                continue
            name, pin_name, pin = source
            pins = self.pins_of[name][1]
            names, _, text = self.cells[cell_type]["outputs"][pin]
            inputs = [pins[input_pin][0] for input_pin in names]
            waiting = [input_net for input_net in inputs if input_net not in self.shapes]
            if waiting:
                stack.extend(waiting)
                continue
            if text.strip("() ") == names[0] if len(names) == 1 else False:
                self.shapes[net] = self.shapes[inputs[0]]
            else:
                key = repr((text, [self.shapes[input_net] for input_net in inputs]))
                self.shapes[net] = hashlib.sha1(key.encode()).hexdigest()
            stack.pop()
        return self.shapes[start]

    def smt_terms(self, start, prefix, lines, declared):
        """SMT-LIB definitions of a cone's nets, appended to lines. Cut
        points are declared once for both netlists."""
        defined = self.terms
        stack = [start]
        while stack:
            net = stack[-1]
            if net in defined:
                stack.pop()
                continue
            source = self.driver.get(net)
            cell_type = self.pins_of[source[0]][0] if source else None
            if net.startswith("const:"):
                defined[net] = "true" if net.endswith("1") else "false"
            elif source is None or self.cells[cell_type]["state"]:
                cut = net if source is None else "%s/%s" % source[:2]
                defined[net] = "|cut %s|" % cut.replace("|", "!").replace("\\", "")
                if defined[net] not in declared:
                    declared.add(defined[net])
                    lines.append("(declare-const %s Bool)" % defined[net])
            else:
                name, pin_name, pin = source
                pins = self.pins_of[name][1]
                names, _, text = self.cells[cell_type]["outputs"][pin]
                waiting = [pins[input_pin][0] for input_pin in names if pins[input_pin][0] not in defined]
                if waiting:
                    stack.extend(waiting)
                    continue
                arguments = {input_pin: defined[pins[input_pin][0]] for input_pin in names}
                term = "%s%d" % (prefix, len(lines))
                lines.append("(define-fun %s () Bool %s)" % (term, smt_function(text, arguments)))
                defined[net] = term
            stack.pop()
        return defined[start]

    def cone_cells(self, start):
        """Combinational cells of a cone, by instance name."""
        found = {}
        stack = [start]
        while stack:
            net = stack.pop()
            source = self.driver.get(net)
            if source is None:
                continue
            name = source[0]
            cell_type, pins = self.pins_of[name]
            if self.cells[cell_type]["state"] or name in found:
                continue
            found[name] = (cell_type, net, self.values.get(net))
            for input_pin, bits in pins.items():
                if input_pin not in self.cells[cell_type]["outputs"]:
                    stack.extend(bits)
        return found


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

def describe(design, end_point, other_values):
    """The end point's net and driver, and the cells of its cone whose
    function the other netlist lacks."""
    net = design.end_points[end_point]
    source = design.driver.get(net)
    driver = "%s/%s (%s)" % (source[0], source[1], design.pins_of[source[0]][0]) if source else "a port"
    lines = ["    net %s, driven by %s" % (net, driver)]
    for name, (cell_type, output_net, value) in sorted(design.cone_cells(net).items()):
        if value not in other_values and value ^ MASK not in other_values:
            lines.append("    cell %s (%s) drives %s" % (name, cell_type, output_net))
    return lines


def support(design, end_point):
    """Registers, macros and ports that a cone reads."""
    found = set()
    seen = set()
    stack = [design.end_points[end_point]]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        source = design.driver.get(net)
        if source is None:
            if not net.startswith("const:"):
                found.add("port %s" % net)
            continue
        cell_type, pins = design.pins_of[source[0]]
        if design.cells[cell_type]["state"]:
            found.add("%s/%s" % source[:2])
            continue
        for input_pin, bits in pins.items():
            if input_pin not in design.cells[cell_type]["outputs"]:
                stack.extend(bits)
    return found


def prove(base, revised, end_points, seconds, jobs):
    """Solver verdict on end points that simulate alike but are built
    differently: the count proven equal, and the lists changed and open.
    The end points are shared out among several solver runs."""
    if not end_points:
        return 0, [], []
    shares = [end_points[index::jobs] for index in range(jobs)]
    runs = []
    for share in shares:
        if not share:
            continue
        lines = []
        declared = set()
        base.terms = {}
        revised.terms = {}
        checks = []
        for end_point in share:
            left = base.smt_terms(base.end_points[end_point], "b", lines, declared)
            right = revised.smt_terms(revised.end_points[end_point], "r", lines, declared)
            checks.append("(push 1)\n(assert (xor %s %s))\n(check-sat)\n(pop 1)" % (left, right))
        handle = tempfile.NamedTemporaryFile("w", suffix=".smt2", delete=False)
        handle.write("\n".join(lines + checks) + "\n")
        handle.close()
        process = subprocess.Popen(["z3", "-smt2", "-T:%d" % seconds, handle.name],
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        runs.append((share, process, handle.name))

    proven = 0
    found = []
    open_points = []
    for share, process, script in runs:
        try:
            answers = process.communicate(timeout=seconds + 60)[0].split()
        except subprocess.TimeoutExpired:
            process.kill()
            answers = []
        os.unlink(script)
        for index, end_point in enumerate(share):
            answer = answers[index] if index < len(answers) else "none"
            if answer == "unsat":
                proven += 1
            elif answer == "sat":
                found.append(end_point)
            else:
                open_points.append(end_point)
    return proven, found, open_points


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--base", required=True)
    parser.add_argument("--revised", required=True)
    parser.add_argument("--expect", action="append", default=[],
                        help="regular expression of an end point that must change")
    parser.add_argument("--solver-seconds", type=int, default=600,
                        help="time limit of each solver run")
    parser.add_argument("--jobs", type=int, default=4, help="solver runs side by side")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    base = Design(arguments.base, cells)
    revised = Design(arguments.revised, cells)
    for design in (base, revised):
        for net in design.end_points.values():
            design.value(net)
    base_values = set(base.values.values())
    revised_values = set(revised.values.values())

    changed = []
    to_prove = []
    same_shape = 0
    for end_point in sorted(set(base.end_points) | set(revised.end_points)):
        if end_point not in base.end_points:
            changed.append((end_point, "only in the revised netlist"))
        elif end_point not in revised.end_points:
            changed.append((end_point, "only in the base netlist"))
        elif base.values[base.end_points[end_point]] != revised.values[revised.end_points[end_point]]:
            changed.append((end_point, "cone differs in simulation"))
        elif base.shape(base.end_points[end_point]) == revised.shape(revised.end_points[end_point]):
            same_shape += 1
        else:
            to_prove.append(end_point)

    proven, found, open_points = prove(base, revised, to_prove, arguments.solver_seconds, arguments.jobs)
    changed.extend((end_point, "cone differs, found by the solver") for end_point in found)
    changed.sort()

    print("end points:  %d in the base netlist, %d in the revised one, %d changed"
          % (len(base.end_points), len(revised.end_points), len(changed)))
    print("             %d built alike, %d built differently and proven equal, %d patterns simulated"
          % (same_shape, proven, PATTERNS))
    print("instances:   %d in the base netlist, %d in the revised one"
          % (len(base.instances), len(revised.instances)))
    print("open nets:   %d in the base netlist, %d in the revised one"
          % (len(base.open_nets), len(revised.open_nets)))
    failed = False
    for end_point in open_points:
        print("FAIL unproven: %s, the solver gave no answer" % end_point)
        failed = True
    matched = set()
    for end_point, reason in changed:
        patterns = [pattern for pattern in arguments.expect if re.search(pattern, end_point)]
        matched.update(patterns)
        print("%s %s: %s" % ("changed" if patterns else "FAIL unexpected change", end_point, reason))
        if not patterns:
            failed = True
        if end_point in base.end_points:
            print("  base")
            print("\n".join(describe(base, end_point, revised_values)))
        if end_point in revised.end_points:
            print("  revised")
            print("\n".join(describe(revised, end_point, base_values)))
        if end_point in base.end_points and end_point in revised.end_points:
            base_support = support(base, end_point)
            revised_support = support(revised, end_point)
            for added in sorted(revised_support - base_support):
                print("  input new to the cone: %s" % added)
            for removed in sorted(base_support - revised_support):
                print("  input no longer in the cone: %s" % removed)
    for pattern in arguments.expect:
        if pattern not in matched:
            print("FAIL no change at %s" % pattern)
            failed = True

    if failed:
        print("cone diff: NOT as expected")
        return 1
    print("cone diff: as expected, %d end points changed" % len(changed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
