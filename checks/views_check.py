# ----------------------------------------------------------------------
# views_check.py
# Consistency of a hand-off views folder
# ----------------------------------------------------------------------

import argparse
import hashlib
import json
import os
import re
import sys

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
EXTRACTIONS = ["max", "nom", "min"]
MODES = ["func", "shift"]
SUPPLY_LAYER = "met5"
MANIFEST = "manifest.json"


class ParseError(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = 0

    def fail(self, label, message):
        self.failures += 1
        print("FAIL %s: %s" % (label, message))

    def passed(self, label, message):
        print("PASS %s: %s" % (label, message))


def read_text(path):
    if not os.path.isfile(path):
        raise ParseError("%s does not exist" % path)
    with open(path, errors="replace") as handle:
        return handle.read()


def listed(names, limit=6):
    names = sorted(names)
    text = ", ".join(names[:limit])
    return text + (" and %d more" % (len(names) - limit) if len(names) > limit else "")


# ----------------------------------------------------------------------
# DEF pins
# ----------------------------------------------------------------------

def def_pins(path):
    """{pin: (direction, use, layers)} and the die size in microns."""
    pins = {}
    units = None
    die = None
    expected = None
    entry = None
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if expected is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    points = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                    die = (points[0], points[1], points[2], points[3]) if len(points) == 4 else None
                elif words[0] == "PINS":
                    expected = int(words[1])
                continue
            if words[:2] == ["END", "PINS"]:
                break
            if words[0] == "-":
                entry = {"name": words[1].replace("\\", ""), "direction": None, "use": None, "layers": set()}
                pins[entry["name"]] = entry
            if entry is None:
                raise ParseError("%s: text before the first pin: %s" % (path, line.strip()))
            for index, word in enumerate(words[:-1]):
                if word == "DIRECTION":
                    entry["direction"] = words[index + 1].lower()
                elif word == "USE":
                    entry["use"] = words[index + 1].lower()
                elif word == "LAYER":
                    entry["layers"].add(words[index + 1])
        else:
            raise ParseError("%s has no complete PINS section" % path)
    if units is None or die is None:
        raise ParseError("%s has no UNITS or DIEAREA ahead of its pins" % path)
    if len(pins) != expected:
        raise ParseError("%s lists %d pins where PINS says %d" % (path, len(pins), expected))
    size = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
    return {name: (pin["direction"], pin["use"] or "signal", frozenset(pin["layers"]))
            for name, pin in pins.items()}, size


# ----------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------

def lef_macro(path, block):
    """Pins as in def_pins, the size, and the obstruction layers of the block."""
    lines = read_text(path).splitlines()
    pins = {}
    size = None
    obstructions = set()
    inside = False
    pin = None
    section = None
    closed = False
    for line in lines:
        words = line.replace(";", " ;").split()
        if not words:
            continue
        if not inside:
            inside = words[:2] == ["MACRO", block]
            continue
        if words[:2] == ["END", block]:
            closed = True
            break
        if pin is not None:
            if words[:2] == ["END", pin["name"]]:
                pin = None
            elif words[0] == "PORT":
                section = "port"
            elif words[0] == "END" and section == "port":
                section = None
            elif words[0] == "DIRECTION":
                pin["direction"] = words[1].lower()
            elif words[0] == "USE":
                pin["use"] = words[1].lower()
            elif words[0] == "LAYER" and section == "port":
                pin["layers"].add(words[1])
            continue
        if section == "obs":
            if words[0] == "END":
                section = None
            elif words[0] == "LAYER":
                obstructions.add(words[1])
            continue
        if words[0] == "PIN":
            pin = {"name": words[1].replace("\\", ""), "direction": None, "use": None, "layers": set()}
            pins[pin["name"]] = pin
            section = None
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "SIZE" and len(words) >= 4:
            size = (float(words[1]), float(words[3]))
    if not inside:
        raise ParseError("%s has no MACRO %s" % (path, block))
    if not closed:
        raise ParseError("%s: MACRO %s is not closed" % (path, block))
    if size is None:
        raise ParseError("%s: MACRO %s has no SIZE" % (path, block))
    return {name: (pin["direction"], pin["use"] or "signal", frozenset(pin["layers"]))
            for name, pin in pins.items()}, size, obstructions


def check_abstract(report, lef, definition, order_path, lef_size, def_size, obstructions):
    label = "lef_def"
    missing = set(definition) - set(lef)
    extra = set(lef) - set(definition)
    if missing:
        report.fail(label, "DEF pins missing from the LEF: " + listed(missing))
    if extra:
        report.fail(label, "LEF pins not in the DEF: " + listed(extra))
    differ = [name for name in set(lef) & set(definition) if lef[name] != definition[name]]
    for name in sorted(differ)[:10]:
        report.fail(label, "pin %s is %s in the LEF and %s in the DEF" % (
            name, describe_pin(lef[name]), describe_pin(definition[name])))
    if any(abs(a - b) > 0.001 for a, b in zip(lef_size, def_size)):
        report.fail(label, "LEF size %.3f x %.3f um, DEF die %.3f x %.3f um" % (lef_size + def_size))
    if not (missing or extra or differ):
        report.passed(label, "%d LEF pins equal the DEF's in name, direction, use and layers" % len(lef))

    label = "obstructions"
    if obstructions:
        report.passed(label, "LEF obstructions on " + " ".join(sorted(obstructions)))
    else:
        report.fail(label, "the LEF has no obstruction layers")

    label = "supply"
    supplies = {name: pin for name, pin in lef.items() if pin[1] in ("power", "ground")}
    uses = {pin[1] for pin in supplies.values()}
    off_layer = [name for name, pin in supplies.items() if SUPPLY_LAYER not in pin[2]]
    if uses != {"power", "ground"}:
        report.fail(label, "the LEF has supply pins %s, not one power and one ground" % listed(supplies))
    elif off_layer:
        report.fail(label, "supply pins without %s shapes: %s" % (SUPPLY_LAYER, listed(off_layer)))
    else:
        report.passed(label, "supply pins %s on %s" % (" ".join(sorted(supplies)), SUPPLY_LAYER))

    label = "pin_order"
    try:
        order = pin_order(order_path)
    except ParseError as error:
        report.fail(label, str(error))
        return
    signals = {name for name, pin in lef.items() if pin[1] not in ("power", "ground")}
    missing = signals - set(order)
    extra = set(order) - signals
    if missing:
        report.fail(label, "LEF pins missing from the pin order: " + listed(missing))
    if extra:
        report.fail(label, "pin order names pins not in the LEF: " + listed(extra))
    if not (missing or extra):
        report.passed(label, "%d signal pins equal the pin order's" % len(order))


def describe_pin(pin):
    direction, use, layers = pin
    return "%s %s on %s" % (direction, use, "/".join(sorted(layers)) or "no layer")


def pin_order(path):
    names = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        if len(text.split()) != 1:
            raise ParseError("%s:%d: unparsed line: %s" % (path, number, line))
        names.append(text)
    duplicates = {name for name in names if names.count(name) > 1}
    if duplicates:
        raise ParseError("%s names %s twice" % (path, listed(duplicates)))
    if not names:
        raise ParseError("%s names no pin" % path)
    return names


# ----------------------------------------------------------------------
# Netlist ports
# ----------------------------------------------------------------------

DECLARATION = re.compile(r"(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.+)", re.S)


def netlist_ports(path, block):
    """{port: (direction, msb, lsb)}, with msb and lsb None for a scalar."""
    if not os.path.isfile(path):
        raise ParseError("%s does not exist" % path)
    header = None
    ports = {}
    buffer = ""
    with open(path, errors="replace") as handle:
        for line in handle:
            line = line.split("//", 1)[0]
            buffer += line
            while ";" in buffer:
                statement, buffer = buffer.split(";", 1)
                statement = " ".join(statement.split())
                if header is None:
                    found = re.match(r"module\s+(\S+)\s*\((.*)\)$", statement)
                    if found and found.group(1) == block:
                        header = [name.strip() for name in found.group(2).split(",") if name.strip()]
                        if any(" " in name for name in header):
                            raise ParseError("%s: ports declared in the module header are not read" % path)
                    continue
                declared = DECLARATION.match(statement)
                if not declared:
                    return check_header(path, header, ports)
                direction, msb, lsb, names = declared.groups()
                for name in names.split(","):
                    width = (int(msb), int(lsb)) if msb is not None else (None, None)
                    ports[name.strip()] = (direction, *width)
    if header is None:
        raise ParseError("%s has no module %s" % (path, block))
    return check_header(path, header, ports)


def check_header(path, header, ports):
    if not ports:
        raise ParseError("%s declares no port" % path)
    if set(header) != set(ports):
        raise ParseError("%s: the module header and the port declarations differ in %s" % (
            path, listed(set(header) ^ set(ports))))
    return ports


def port_bits(ports):
    """Every port bit by name, as the SDC and DEF spell it."""
    bits = set()
    for name, (direction, msb, lsb) in ports.items():
        if msb is None:
            bits.add(name)
        else:
            for index in range(min(msb, lsb), max(msb, lsb) + 1):
                bits.add("%s[%d]" % (name, index))
    return bits


def check_supply_netlist(report, ports, supply_ports, supplies):
    label = "netlist"
    extra = set(supply_ports) - set(ports)
    missing = set(ports) - set(supply_ports)
    changed = [name for name in set(ports) & set(supply_ports) if ports[name] != supply_ports[name]]
    problems = []
    if missing:
        problems.append("lacks " + listed(missing))
    if changed:
        problems.append("declares %s otherwise" % listed(changed))
    if extra != supplies:
        problems.append("adds %s where the LEF supplies are %s" % (listed(extra) or "nothing", listed(supplies) or "none"))
    if any(supply_ports[name][0] != "inout" for name in extra):
        problems.append("has a supply port that is not inout")
    if problems:
        report.fail(label, "the netlist with supplies " + "; ".join(problems))
    else:
        report.passed(label, "%d ports, and the supplies %s in the netlist with supplies" % (
            len(ports), " ".join(sorted(extra))))


# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.arguments[0] if self.arguments else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text, path):
    tokens = []
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            raise ParseError("%s: unreadable text at offset %d" % (path, position))
        position = match.end()
        token = match.group()
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        tokens.append(token[1:-1] if token.startswith('"') else token)
    if position != len(text):
        raise ParseError("%s: unreadable text at offset %d" % (path, position))
    return tokens


def liberty(path):
    tokens = liberty_tokens(read_text(path), path)
    position = 0

    def expect(token):
        nonlocal position
        if position >= len(tokens) or tokens[position] != token:
            found = tokens[position] if position < len(tokens) else "the end"
            raise ParseError("%s: expected '%s' at token %d, found '%s'" % (path, token, position, found))
        position += 1

    def statement(parent):
        nonlocal position
        name = tokens[position]
        position += 1
        if tokens[position] == ":":
            position += 1
            value = []
            while tokens[position] != ";":
                value.append(tokens[position])
                position += 1
            position += 1
            parent.attributes[name] = " ".join(value)
            return
        expect("(")
        arguments = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(tokens[position])
            position += 1
        position += 1
        if tokens[position] == "{":
            position += 1
            group = Group(name, arguments)
            while tokens[position] != "}":
                statement(group)
            position += 1
            parent.groups.append(group)
        else:
            if tokens[position] == ";":
                position += 1
            parent.attributes.setdefault(name, arguments)

    root = Group("file", [])
    try:
        while position < len(tokens):
            statement(root)
    except IndexError:
        raise ParseError("%s ends inside a group" % path)
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ParseError("%s holds %d libraries" % (path, len(libraries)))
    return libraries[0]


def liberty_ports(path, block):
    """Ports as in netlist_ports, and the supply pin names."""
    library = liberty(path)
    cells = [cell for cell in library.children("cell") if cell.name() == block]
    if len(cells) != 1:
        raise ParseError("%s has %d cells named %s" % (path, len(cells), block))
    cell = cells[0]
    types = {group.name(): group for group in library.children("type")}
    ports = {}
    for pin in cell.children("pin"):
        ports[pin.name()] = (pin.attributes.get("direction"), None, None)
    for bus in cell.children("bus"):
        name = bus.name()
        bus_type = types.get(bus.attributes.get("bus_type"))
        if bus_type is None:
            raise ParseError("%s: bus %s has no type" % (path, name))
        try:
            msb = int(bus_type.attributes["bit_from"])
            lsb = int(bus_type.attributes["bit_to"])
            width = int(bus_type.attributes.get("bit_width", abs(msb - lsb) + 1))
        except (KeyError, ValueError):
            raise ParseError("%s: the type of bus %s gives no bit range" % (path, name))
        if width != abs(msb - lsb) + 1:
            raise ParseError("%s: bus %s is %d bits wide from %d to %d" % (path, name, width, msb, lsb))
        directions = {member.attributes.get("direction") for member in bus.children("pin")}
        directions.add(bus.attributes.get("direction"))
        directions.discard(None)
        if len(directions) != 1:
            raise ParseError("%s: bus %s has no single direction" % (path, name))
        members = len(bus.children("pin"))
        if members not in (0, width):
            raise ParseError("%s: bus %s of %d bits has %d pins" % (path, name, width, members))
        ports[name] = (directions.pop(), msb, lsb)
    supplies = {group.name() for group in cell.children("pg_pin")}
    if not ports:
        raise ParseError("%s: cell %s has no pin" % (path, block))
    return ports, supplies


def check_liberty(report, path, ports, supplies, block):
    label = "liberty"
    name = os.path.basename(path)
    try:
        model, model_supplies = liberty_ports(path, block)
    except ParseError as error:
        report.fail(label, str(error))
        return
    problems = []
    for port in sorted(set(ports) | set(model)):
        if port not in model:
            problems.append("lacks port %s" % port)
        elif port not in ports:
            problems.append("has pin %s that the netlist lacks" % port)
        elif model[port] != ports[port]:
            problems.append("has %s as %s where the netlist has %s" % (
                port, describe_port(model[port]), describe_port(ports[port])))
    if model_supplies != supplies:
        problems.append("has supply pins %s where the LEF has %s" % (
            listed(model_supplies) or "none", listed(supplies) or "none"))
    for problem in problems[:10]:
        report.fail(label, "%s %s" % (name, problem))
    if not problems:
        report.passed(label, "%s: %d ports equal the netlist's in direction and width" % (name, len(model)))


def describe_port(port):
    direction, msb, lsb = port
    if msb is None:
        return "%s scalar" % direction
    return "%s [%d:%d], %d bits" % (direction, msb, lsb, abs(msb - lsb) + 1)


# ----------------------------------------------------------------------
# SDC ports
# ----------------------------------------------------------------------

def tcl_words(text, start):
    """The words of a command that starts at start, up to its closing bracket."""
    words = []
    position = start
    while position < len(text):
        character = text[position]
        if character in " \t":
            position += 1
        elif character == "\\" and text[position:position + 2] == "\\\n":
            position += 2
        elif character in "]\n;":
            return words
        elif character == "{":
            depth = 1
            end = position + 1
            while end < len(text) and depth:
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
            if depth:
                raise ParseError("unbalanced braces")
            words.append(("braced", text[position + 1:end - 1]))
            position = end
        elif character == '"':
            end = text.find('"', position + 1)
            if end < 0:
                raise ParseError("unclosed quote")
            words.append(("bare", text[position + 1:end]))
            position = end + 1
        else:
            end = position
            word = ""
            while end < len(text) and text[end] not in " \t\n;]":
                if text[end] == "\\" and end + 1 < len(text):
                    word += text[end + 1]
                    end += 2
                    continue
                if text[end] in "[$":
                    raise ParseError("substitution in '%s'" % text[position:end + 20].split()[0])
                word += text[end]
                end += 1
            words.append(("bare", word))
            position = end
    return words


def sdc_patterns(path):
    """Every port pattern that a get_ports names, with its line number."""
    text = read_text(path)
    lines = text.splitlines()
    code = "\n".join("" if line.lstrip().startswith("#") else line for line in lines)
    patterns = []
    for found in re.finditer(r"\bget_ports\b", code):
        number = code.count("\n", 0, found.start()) + 1
        try:
            words = tcl_words(code, found.end())
        except ParseError as error:
            raise ParseError("%s:%d: get_ports %s" % (path, number, error))
        values = []
        skip = False
        for kind, word in words:
            if skip:
                skip = False
            elif kind == "bare" and word.startswith("-"):
                if word in ("-regexp", "-filter", "-of_objects"):
                    raise ParseError("%s:%d: get_ports %s is not read" % (path, number, word))
                skip = word in ("-filter", "-of_objects")
            elif kind == "braced":
                values.extend(word.split())
            else:
                values.append(word)
        if not values:
            raise ParseError("%s:%d: get_ports names no port" % (path, number))
        patterns.extend((number, value) for value in values)
    if not patterns:
        raise ParseError("%s has no get_ports" % path)
    return patterns


def check_sdc(report, path, ports):
    label = "sdc"
    name = os.path.basename(path)
    try:
        patterns = sdc_patterns(path)
    except ParseError as error:
        report.fail(label, str(error))
        return
    names = port_bits(ports) | set(ports)
    unmatched = []
    for number, pattern in patterns:
        expression = re.compile("".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern))
        if not any(expression.fullmatch(port) for port in names):
            unmatched.append("%s (line %d)" % (pattern, number))
    for entry in unmatched:
        report.fail(label, "%s names no port of the netlist: %s" % (name, entry))
    if not unmatched:
        report.passed(label, "%s: %d get_ports patterns each name a port" % (name, len(patterns)))


# ----------------------------------------------------------------------
# SDC that stands alone
# ----------------------------------------------------------------------

BUDGET_PROCEDURES = ("at_mean_arrival", "mean_clock_arrival")
ROLES = {"ss": "slow", "tt": "typical", "ff": "fast"}
DERATE_KEYS = [("early", "cell_delay"), ("late", "cell_delay"), ("early", "cell_check"), ("late", "cell_check")]


def closing(text, position):
    """Index just past the brace, bracket or quote group that opens at position."""
    opening = text[position]
    if opening == '"':
        end = position + 1
        while end < len(text) and text[end] != '"':
            end += 2 if text[end] == "\\" else 1
        if end >= len(text):
            raise ParseError("unclosed quote")
        return end + 1
    pairs = {"{": "}", "[": "]"}
    depth = 0
    end = position
    while end < len(text):
        character = text[end]
        if character == "\\":
            end += 2
            continue
        if character == opening:
            depth += 1
        elif character == pairs[opening]:
            depth -= 1
            if depth == 0:
                return end + 1
        end += 1
    raise ParseError("unbalanced %s" % opening)


def tcl_commands(text, first_line=1):
    """(line, words) of each command of a script, words as written, with
    braces, brackets and quotes kept."""
    commands = []
    words = []
    word = ""
    position = 0
    line = first_line
    start_line = line
    while position < len(text):
        character = text[position]
        if not words and not word and character == "#":
            end = text.find("\n", position)
            end = len(text) if end < 0 else end
            while end > 0 and text[end - 1] == "\\" and end < len(text):
                end = text.find("\n", end + 1)
                end = len(text) if end < 0 else end
            line += text.count("\n", position, end)
            position = end
            continue
        if character == "\\" and text[position:position + 2] == "\\\n":
            if word:
                words.append(word)
                word = ""
            position += 2
            line += 1
            continue
        if character in " \t":
            if word:
                words.append(word)
                word = ""
            position += 1
            continue
        if character in "\n;":
            if word:
                words.append(word)
                word = ""
            if words:
                commands.append((start_line, words))
                words = []
            line += character == "\n"
            position += 1
            start_line = line
            continue
        if not words and not word:
            start_line = line
        if character in "{[\"" and (character == "[" or not word):
            end = closing(text, position)
            line += text.count("\n", position, end)
            word += text[position:end]
            position = end
            continue
        if character == "\\":
            word += text[position:position + 2]
            position += 2
            continue
        word += character
        position += 1
    if word:
        words.append(word)
    if words:
        commands.append((start_line, words))
    return commands


def every_command(text, first_line=1):
    """Commands of a script and of every braced or bracketed word in it."""
    found = []
    for line, words in tcl_commands(text, first_line):
        found.append((line, words))
        for word in words:
            if word[:1] in "{[" and word[-1:] in "}]":
                found.extend(every_command(word[1:-1], line))
            elif "[" in word:
                for inner in re.finditer(r"\[([^\[\]]*)\]", word):
                    found.extend(every_command(inner.group(1), line))
    return found


def plain_number(word):
    try:
        return float(word)
    except ValueError:
        return None


def sram_derate_table(path):
    """{role: [delay early, delay late, check early, check late]} as the
    constraints' derate table gives it."""
    for line, words in tcl_commands(read_text(path)):
        if words[:2] == ["set", "sram_derate_table"] and len(words) == 3 and words[2].startswith("{"):
            items = " ".join(words[2][1:-1].split())
            table = {}
            for found in re.finditer(r"(\w+)\s*\{([^{}]*)\}", items):
                figures = [plain_number(word) for word in found.group(2).split()]
                if len(figures) != 4 or None in figures:
                    raise ParseError("%s: the %s row does not hold four figures" % (path, found.group(1)))
                table[found.group(1)] = figures
            missing = set(ROLES.values()) - set(table)
            if missing:
                raise ParseError("%s has no %s row" % (path, listed(missing)))
            return table
    raise ParseError("%s sets no sram_derate_table" % path)


def check_standalone(report, path, views):
    """No file outside the views, no environment, no budget procedure, and
    a clock on every port delay."""
    label = "sdc_standalone"
    name = os.path.basename(path)
    try:
        commands = every_command(read_text(path))
    except ParseError as error:
        report.fail(label, "%s cannot be read: %s" % (name, error))
        return
    problems = []
    home = os.path.realpath(views)
    for line, words in commands:
        command = words[0]
        if command == "source":
            target = words[-1] if len(words) > 1 else ""
            where = os.path.realpath(os.path.join(views, target))
            if not target or target[0] in "[{$\"" or "$" in target:
                problems.append("sources a file that it names by substitution (line %d)" % line)
            elif os.path.commonpath([home, where]) != home or not os.path.isfile(where):
                problems.append("sources %s, which is not in the views folder (line %d)" % (target, line))
        if command in BUDGET_PROCEDURES:
            problems.append("calls %s (line %d)" % (command, line))
        if any("::env(" in word for word in words):
            problems.append("reads the environment (line %d)" % line)
        if command in ("set_input_delay", "set_output_delay"):
            if "-clock" not in words[:-2]:
                problems.append("has a port delay without -clock (line %d)" % line)
    problems = list(dict.fromkeys(problems))
    for problem in problems[:10]:
        report.fail(label, "%s %s" % (name, problem))
    if not problems:
        delays = sum(words[0] in ("set_input_delay", "set_output_delay") for line, words in commands)
        report.passed(label, "%s: no sourced file, environment or budget procedure, %d port delays each on a clock"
                      % (name, delays))


def check_sram_derates(report, path, corner, table):
    """The SRAM derates of the corner's row of the table, each once."""
    label = "sram_derates"
    name = os.path.basename(path)
    role = ROLES.get(corner[:2])
    try:
        commands = tcl_commands(read_text(path))
    except ParseError as error:
        report.fail(label, "%s cannot be read: %s" % (name, error))
        return
    found = {}
    problems = []
    for line, words in commands:
        if words[0] != "set_timing_derate" or not any("sky130_sram" in word for word in words[1:]):
            continue
        sides = [word[1:] for word in words if word in ("-early", "-late")]
        kinds = [word[1:] for word in words if word in ("-cell_delay", "-cell_check", "-net_delay")]
        values = [plain_number(word) for word in words[1:] if plain_number(word) is not None]
        if len(sides) != 1 or len(kinds) != 1 or len(values) != 1:
            problems.append("line %d is not one plain SRAM derate" % line)
            continue
        key = (sides[0], kinds[0])
        if key in found:
            problems.append("derates the SRAMs %s %s twice (line %d)" % (sides[0], kinds[0], line))
        found[key] = values[0]
    expected = dict(zip(DERATE_KEYS, table[role])) if role else {}
    if not role:
        problems.append("is of corner %s, which has no row in the derate table" % corner)
    for key in DERATE_KEYS:
        if role and key not in found:
            problems.append("has no SRAM derate %s %s" % key)
        elif role and abs(found[key] - expected[key]) > 1e-9:
            problems.append("derates the SRAMs %s %s by %g where the %s row gives %g" % (
                key[0], key[1], found[key], role, expected[key]))
    for key in sorted(set(found) - set(DERATE_KEYS)):
        problems.append("derates the SRAMs %s %s, which the table does not give" % key)
    for problem in problems:
        report.fail(label, "%s %s" % (name, problem))
    if not problems:
        report.passed(label, "%s: the four SRAM derates of the %s row" % (name, role))


# ----------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_manifest(report, views):
    label = "manifest"
    path = os.path.join(views, MANIFEST)
    try:
        manifest = json.loads(read_text(path))
        entries = manifest["files"]
        kit = manifest["kit"]
    except (ParseError, ValueError, KeyError, TypeError) as error:
        report.fail(label, "%s cannot be read: %s" % (path, error))
        return
    present = {name for name in os.listdir(views)
               if name != MANIFEST and os.path.isfile(os.path.join(views, name))}
    problems = []
    recorded = set()
    for entry in entries:
        name = entry.get("file") if isinstance(entry, dict) else None
        if not name:
            problems.append("an entry has no file name")
            continue
        recorded.add(name)
        absent = [key for key in ("view", "kit", "run", "commit", "dirty", "bytes", "sha256") if key not in entry]
        if absent:
            problems.append("%s has no %s" % (name, ", ".join(absent)))
            continue
        if name.endswith((".lib", ".spef")) and not entry.get("corner"):
            problems.append("%s has no corner" % name)
        if name.endswith(".sdc") and (entry.get("mode") not in MODES or entry.get("corner") not in CORNERS):
            problems.append("%s has no mode and corner" % name)
        if entry["kit"] not in ("original", "updated") or entry["kit"] != kit:
            problems.append("%s is on kit '%s' in a manifest of kit '%s'" % (name, entry["kit"], kit))
        if name not in present:
            problems.append("%s is listed but does not exist" % name)
            continue
        file_path = os.path.join(views, name)
        if os.path.getsize(file_path) != entry["bytes"] or sha256(file_path) != entry["sha256"]:
            problems.append("%s differs from its size or checksum in the manifest" % name)
    for name in sorted(present - recorded):
        problems.append("%s is in the folder but not listed" % name)
    for problem in problems:
        report.fail(label, problem)
    if not problems:
        report.passed(label, "%d files listed on the %s kit, each present with its checksum" % (len(entries), kit))


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="views folder")
    parser.add_argument("--def", dest="definition", required=True, help="DEF of the database")
    parser.add_argument("--block", default="dfc")
    parser.add_argument("--derates", required=True, help="SRAM derate table of the constraints")
    options = parser.parse_args()
    views = options.views
    block = options.block
    report = Report()

    def view(suffix):
        return os.path.join(views, block + suffix)

    expected = [block + suffix for suffix in
                [".gds", ".lef", ".v", ".pg.v", "_pin_order.txt"]
                + ["_%s.lib" % corner for corner in CORNERS]
                + ["_%s.spef" % extraction for extraction in EXTRACTIONS]
                + ["_%s_%s.sdc" % (mode, corner) for mode in MODES for corner in CORNERS]] + [MANIFEST]
    absent = [name for name in expected if not os.path.isfile(os.path.join(views, name))]
    if absent:
        report.fail("files", "views missing from %s: %s" % (views, listed(absent, 20)))
    else:
        report.passed("files", "all %d views present" % len(expected))

    lef = {}
    try:
        definition, def_size = def_pins(options.definition)
        lef, lef_size, obstructions = lef_macro(view(".lef"), block)
        check_abstract(report, lef, definition, view("_pin_order.txt"), lef_size, def_size, obstructions)
    except (ParseError, OSError, ValueError, IndexError) as error:
        report.fail("lef_def", str(error))
    supplies = {name for name, pin in lef.items() if pin[1] in ("power", "ground")}

    ports = None
    try:
        ports = netlist_ports(view(".v"), block)
        supply_ports = netlist_ports(view(".pg.v"), block)
        check_supply_netlist(report, ports, supply_ports, supplies)
    except (ParseError, OSError, ValueError) as error:
        report.fail("netlist", str(error))

    if ports is None:
        report.fail("liberty", "no netlist ports to compare with")
        report.fail("sdc", "no netlist ports to compare with")
    else:
        for corner in CORNERS:
            check_liberty(report, view("_%s.lib" % corner), ports, supplies, block)
        for mode in MODES:
            for corner in CORNERS:
                check_sdc(report, view("_%s_%s.sdc" % (mode, corner)), ports)

    try:
        table = sram_derate_table(options.derates)
    except ParseError as error:
        report.fail("sram_derates", str(error))
        table = None
    for mode in MODES:
        for corner in CORNERS:
            path = view("_%s_%s.sdc" % (mode, corner))
            if not os.path.isfile(path):
                report.fail("sdc_standalone", "%s does not exist" % os.path.basename(path))
                continue
            check_standalone(report, path, views)
            if table is not None:
                check_sram_derates(report, path, corner, table)

    check_manifest(report, views)

    if report.failures:
        print("views check: %d failures in %s" % (report.failures, views))
        return 1
    print("views check: all checks pass in %s" % views)
    return 0


if __name__ == "__main__":
    sys.exit(main())
