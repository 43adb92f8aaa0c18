#!/usr/bin/env python3
# ----------------------------------------------------------------------
# pin_compare.py
# Pins, outline and LEF view against a reference layout
# ----------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter
from fractions import Fraction

TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')
SUPPLY_USES = ("POWER", "GROUND")

# Orientation as the transform of a shape point relative to the pin point
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
}

DEF_ANTENNA = ("ANTENNAPINPARTIALMETALAREA", "ANTENNAPINPARTIALMETALSIDEAREA", "ANTENNAPINPARTIALCUTAREA",
               "ANTENNAPINDIFFAREA", "ANTENNAPINGATEAREA", "ANTENNAPINMAXAREACAR",
               "ANTENNAPINMAXSIDEAREACAR", "ANTENNAPINMAXCUTCAR")


class ParseError(Exception):
    pass


def tokens_of(line):
    words = TOKEN.findall(line)
    for index, word in enumerate(words):
        if word.startswith("#"):
            return words[:index]
    return words


def number(text):
    try:
        return Fraction(text)
    except (ValueError, ZeroDivisionError):
        raise ParseError("'%s' is not a number" % text)


def micron_text(value):
    value = Fraction(value)
    for digits in range(7):
        scaled = value * 10 ** digits
        if scaled.denominator == 1:
            text = "%d" % abs(scaled.numerator)
            if digits:
                text = text.rjust(digits + 1, "0")
                text = text[:-digits] + "." + text[-digits:]
            return ("-" if value < 0 else "") + text
    return "%.7f" % float(value)


def point_text(point):
    return "(%s, %s)" % (micron_text(point[0]), micron_text(point[1]))


def shape_text(shape):
    if shape[0] == "rect":
        return "%s (%s)" % (shape[1], " ".join(micron_text(value) for value in shape[2:]))
    if shape[0] == "polygon":
        return "%s polygon %s" % (shape[1], " ".join(point_text(point) for point in shape[2]))
    return "via %s at %s" % (shape[1], point_text(shape[2]))


def plural(count, word):
    return "%d %s%s" % (count, word, "" if count == 1 else "s")


class Report:
    def __init__(self):
        self.failures = 0

    def fail(self, label, message):
        self.failures += 1
        print("FAIL %s: %s" % (label, message))


# ----------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------

class Statement:
    """Tokens of one statement with their line numbers."""

    def __init__(self, path, tokens):
        self.path = path
        self.tokens = tokens
        self.index = 0

    def error(self, message):
        line = self.tokens[min(self.index, len(self.tokens) - 1)][1]
        return ParseError("%s:%d: %s" % (self.path, line, message))

    def peek(self):
        return self.tokens[self.index][0] if self.index < len(self.tokens) else None

    def take(self, what="a value"):
        if self.index >= len(self.tokens):
            raise self.error("statement ends where %s was expected" % what)
        self.index += 1
        return self.tokens[self.index - 1][0]

    def expect(self, word):
        found = self.take(word)
        if found != word:
            self.index -= 1
            raise self.error("'%s' where '%s' was expected" % (found, word))

    def integer(self):
        text = self.take("a coordinate")
        if not re.fullmatch(r"-?\d+", text):
            self.index -= 1
            raise self.error("'%s' is not an integer coordinate" % text)
        return int(text)

    def point(self, previous=None):
        self.expect("(")
        values = []
        for axis in range(2):
            if self.peek() == "*" and previous is not None:
                self.take()
                values.append(previous[axis])
            else:
                values.append(self.integer())
        self.expect(")")
        return tuple(values)


class Port:
    def __init__(self):
        self.shapes = []
        self.status = None
        self.origin = None
        self.orientation = None

    def empty(self):
        return not self.shapes and self.status is None


class Pin:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.net = None
        self.special = False
        self.direction = None
        self.use = "SIGNAL"
        self.ports = []

    def supply(self):
        return self.use in SUPPLY_USES


def parse_pin(statement, dbu):
    statement.expect("-")
    pin = Pin(statement.take("a pin name"), statement.tokens[0][1])
    port = Port()

    while statement.peek() is not None:
        statement.expect("+")
        keyword = statement.take("a keyword")

        if keyword == "NET":
            pin.net = statement.take("a net name")
        elif keyword == "SPECIAL":
            pin.special = True
        elif keyword == "DIRECTION":
            pin.direction = statement.take("a direction")
        elif keyword == "USE":
            pin.use = statement.take("a use")
        elif keyword in ("NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
            statement.take()
        elif keyword in DEF_ANTENNA:
            statement.take()
            if statement.peek() == "LAYER":
                statement.take()
                statement.take("a layer")
        elif keyword == "ANTENNAMODEL":
            statement.take()

        elif keyword == "PORT":
            if not port.empty():
                pin.ports.append(port)
            port = Port()

        elif keyword in ("LAYER", "POLYGON"):
            layer = statement.take("a layer")
            while statement.peek() in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                statement.take()
                statement.take()
            if keyword == "LAYER":
                port.shapes.append(("rect", layer, statement.point(), statement.point()))
            else:
                points = [statement.point()]
                while statement.peek() == "(":
                    points.append(statement.point(points[-1]))
                if len(points) < 3:
                    raise statement.error("polygon of pin %s has fewer than three points" % pin.name)
                port.shapes.append(("polygon", layer, tuple(points)))
        elif keyword == "VIA":
            via = statement.take("a via name")
            if statement.peek() == "MASK":
                statement.take()
                statement.take()
            port.shapes.append(("via", via, statement.point()))

        elif keyword in ("FIXED", "PLACED", "COVER"):
            if port.status is not None:
                raise statement.error("pin %s is placed twice in one port" % pin.name)
            port.status = keyword
            port.origin = statement.point()
            port.orientation = statement.take("an orientation")
            if port.orientation not in ORIENTATIONS:
                statement.index -= 1
                raise statement.error("unknown orientation '%s'" % port.orientation)
        else:
            statement.index -= 1
            raise statement.error("unknown pin keyword '+ %s' in pin %s" % (keyword, pin.name))

    if not port.empty():
        pin.ports.append(port)
    if not pin.ports:
        raise statement.error("pin %s has no shape" % pin.name)
    for each in pin.ports:
        if not each.shapes:
            raise statement.error("pin %s has a port with no shape" % pin.name)
        if each.status is None:
            raise statement.error("pin %s is not placed" % pin.name)
    absolute_ports(pin, dbu)
    return pin


def absolute_ports(pin, dbu):
    """Shapes in microns at their place in the die, and per port the
    origin, orientation and the shapes' own sizes for the messages."""
    pin.geometry = []
    pin.placements = []
    for port in pin.ports:
        turn = ORIENTATIONS[port.orientation]

        def place(point):
            x, y = turn(*point)
            return (Fraction(port.origin[0] + x, dbu), Fraction(port.origin[1] + y, dbu))

        shapes = []
        for shape in port.shapes:
            if shape[0] == "rect":
                (x1, y1), (x2, y2) = place(shape[2]), place(shape[3])
                shapes.append(("rect", shape[1], min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif shape[0] == "polygon":
                shapes.append(("polygon", shape[1], tuple(place(point) for point in shape[2])))
            else:
                shapes.append(("via", shape[1], place(shape[2])))
        pin.geometry.append(tuple(sorted(shapes)))
        origin = (Fraction(port.origin[0], dbu), Fraction(port.origin[1], dbu))
        pin.placements.append((origin, port.orientation, shapes))
    pin.geometry = tuple(sorted(pin.geometry))


class Layout:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.dbu = None
        self.die = None
        self.pins = {}
        self.special_nets = {}


def read_statement(path, lines, first):
    """Tokens up to the closing ';' of a statement that starts on a header line."""
    tokens = []
    number_, line = first
    while True:
        tokens.extend((word, number_) for word in tokens_of(line))
        if tokens and tokens[-1][0] == ";":
            return Statement(path, tokens[:-1])
        if ";" in (word for word, _ in tokens):
            raise ParseError("%s:%d: text after ';'" % (path, number_))
        try:
            number_, line = next(lines)
        except StopIteration:
            raise ParseError("%s: file ends inside a statement" % path)


def read_def(path):
    layout = Layout(path)
    sections = Counter()
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        raise ParseError("%s: %s" % (path, error.strerror))
    with handle:
        lines = enumerate(handle, 1)
        for number_, line in lines:
            head = line.split(None, 1)
            if head and head[0] == "PROPERTYDEFINITIONS":
                skip_section(path, lines, "PROPERTYDEFINITIONS")
                continue
            if not head or head[0] not in ("DESIGN", "UNITS", "DIEAREA", "PINS", "SPECIALNETS"):
                continue
            keyword = head[0]
            sections[keyword] += 1
            if sections[keyword] > 1:
                raise ParseError("%s:%d: a second %s statement" % (path, number_, keyword))
            statement = read_statement(path, lines, (number_, line))
            statement.take()

            if keyword == "DESIGN":
                layout.design = statement.take("a design name")
            elif keyword == "UNITS":
                statement.expect("DISTANCE")
                statement.expect("MICRONS")
                layout.dbu = statement.integer()
                if layout.dbu <= 0:
                    raise statement.error("database units must be positive")
            elif keyword == "DIEAREA":
                if layout.dbu is None:
                    raise statement.error("DIEAREA ahead of UNITS")
                points = [statement.point()]
                while statement.peek() == "(":
                    points.append(statement.point())
                if len(points) == 2 or len(points) >= 4:
                    layout.die = outline(points, layout.dbu)
                else:
                    raise statement.error("DIEAREA with %d points" % len(points))
            elif keyword == "PINS":
                if layout.dbu is None:
                    raise statement.error("PINS ahead of UNITS")
                count = statement.integer()
                read_pins(path, lines, layout, count)
            else:
                count = statement.integer()
                read_special_nets(path, lines, layout, count)
            if statement.peek() is not None:
                raise statement.error("unexpected '%s'" % statement.peek())

    for keyword in ("DESIGN", "UNITS", "DIEAREA", "PINS"):
        if not sections[keyword]:
            raise ParseError("%s has no %s statement" % (path, keyword))
    return layout


def skip_section(path, lines, name):
    for _, line in lines:
        if line.split()[:2] == ["END", name]:
            return
    raise ParseError("%s: the %s section is not closed" % (path, name))


def read_pins(path, lines, layout, count):
    tokens = []
    for number_, line in lines:
        words = tokens_of(line)
        if not tokens and words[:2] == ["END", "PINS"]:
            if len(words) > 2:
                raise ParseError("%s:%d: text after END PINS" % (path, number_))
            if len(layout.pins) != count:
                raise ParseError("%s:%d: %d pins where PINS gives %d" % (path, number_, len(layout.pins), count))
            return
        for word in words:
            if word == ";":
                if not tokens:
                    raise ParseError("%s:%d: empty pin statement" % (path, number_))
                pin = parse_pin(Statement(path, tokens), layout.dbu)
                if pin.name in layout.pins:
                    raise ParseError("%s:%d: pin %s given twice" % (path, pin.line, pin.name))
                layout.pins[pin.name] = pin
                tokens = []
            else:
                tokens.append((word, number_))
    raise ParseError("%s: the PINS section is not closed" % path)


def read_special_nets(path, lines, layout, count):
    """Name and use of every special net. The routing is not compared."""
    name = None
    use = None
    expect_name = True
    seen = 0
    for number_, line in lines:
        words = tokens_of(line)
        if expect_name and words[:2] == ["END", "SPECIALNETS"]:
            if seen != count:
                raise ParseError("%s:%d: %d special nets where SPECIALNETS gives %d" % (path, number_, seen, count))
            return
        for index, word in enumerate(words):
            if expect_name:
                if word != "-" or index + 1 >= len(words):
                    raise ParseError("%s:%d: a special net must start with '- name'" % (path, number_))
                name = words[index + 1]
                use = None
                expect_name = False
            elif word == "USE" and index > 0 and words[index - 1] == "+":
                if index + 1 >= len(words):
                    raise ParseError("%s:%d: USE without a value" % (path, number_))
                use = words[index + 1]
            elif word == ";":
                layout.special_nets[name] = use
                seen += 1
                expect_name = True
    raise ParseError("%s: the SPECIALNETS section is not closed" % path)


def outline(points, dbu):
    """Die as a rectangle where it is one, else as its polygon."""
    points = [(Fraction(x, dbu), Fraction(y, dbu)) for x, y in points]
    xs = sorted(set(x for x, _ in points))
    ys = sorted(set(y for _, y in points))
    if len(points) == 2 or (len(points) == 4 and len(xs) == 2 and len(ys) == 2
                            and set(points) == {(x, y) for x in xs for y in ys}):
        return ("rect", min(xs), min(ys), max(xs), max(ys))
    return ("polygon", tuple(points))


def outline_text(die):
    if die[0] == "rect":
        return "%s x %s um" % (micron_text(die[3] - die[1]), micron_text(die[4] - die[2]))
    return "polygon %s" % " ".join(point_text(point) for point in die[1])


# ----------------------------------------------------------------------
# LEF reading
# ----------------------------------------------------------------------

class Macro:
    def __init__(self, name):
        self.name = name
        self.attributes = {}
        self.pins = {}


class LefPin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.ports = []

    def supply(self):
        return self.use in SUPPLY_USES


class LefReader:
    """Statements of one LEF file as token lists."""

    def __init__(self, path):
        self.path = path
        self.tokens = []
        try:
            with open(path, errors="replace") as handle:
                for number_, line in enumerate(handle, 1):
                    self.tokens.extend((word, number_) for word in tokens_of(line))
        except OSError as error:
            raise ParseError("%s: %s" % (path, error.strerror))
        self.index = 0

    def error(self, message):
        line = self.tokens[min(self.index, len(self.tokens) - 1)][1] if self.tokens else 0
        return ParseError("%s:%d: %s" % (self.path, line, message))

    def peek(self):
        return self.tokens[self.index][0] if self.index < len(self.tokens) else None

    def take(self):
        if self.index >= len(self.tokens):
            raise self.error("file ends inside a statement")
        self.index += 1
        return self.tokens[self.index - 1][0]

    def number(self, text):
        try:
            return number(text)
        except ParseError as error:
            raise ParseError("%s:%d: %s" % (self.path, self.tokens[self.index - 1][1], error))

    def statement(self):
        """Words up to ';', without it."""
        words = []
        while True:
            word = self.take()
            if word == ";":
                return words
            words.append(word)

    def skip_block(self, name):
        while True:
            if self.take() == "END" and self.peek() == name:
                self.take()
                return

    def end(self, name):
        if self.take() != "END" or self.take() != name:
            self.index -= 1
            raise self.error("'END %s' expected" % name)


LEF_SKIPPED = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
               "CLEARANCEMEASURE", "USEMINSPACING", "FIXEDMASK")
LEF_BLOCKS = ("SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE")
MACRO_SKIPPED = ("SYMMETRY", "SITE", "PROPERTY", "EEQ", "LEQ", "FIXEDMASK", "SOURCE", "POWER")
PIN_SKIPPED = ("SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
               "PROPERTY", "ANTENNAMODEL")


def read_lef(path):
    reader = LefReader(path)
    macros = []
    while True:
        word = reader.peek()
        if word is None:
            raise reader.error("no END LIBRARY")
        if word in LEF_SKIPPED:
            reader.statement()
        elif word == "UNITS":
            reader.take()
            reader.skip_block("UNITS")
        elif word == "PROPERTYDEFINITIONS":
            reader.take()
            reader.skip_block("PROPERTYDEFINITIONS")
        elif word in LEF_BLOCKS:
            reader.take()
            reader.skip_block(reader.take())
        elif word == "MACRO":
            reader.take()
            macros.append(read_macro(reader, reader.take()))
        elif word == "END":
            reader.take()
            if reader.take() != "LIBRARY" or reader.peek() is not None:
                raise reader.error("text after END LIBRARY, or END without LIBRARY")
            break
        else:
            raise reader.error("unknown LEF statement '%s'" % word)
    if len(macros) != 1:
        raise ParseError("%s holds %d macros where one block is expected" % (path, len(macros)))
    return macros[0]


def read_macro(reader, name):
    macro = Macro(name)
    while True:
        word = reader.peek()
        if word == "END":
            reader.end(name)
            break
        if word in ("CLASS", "FOREIGN", "ORIGIN", "SIZE"):
            words = reader.statement()
            if word in ("ORIGIN", "SIZE"):
                values = [reader.number(value) for value in words[1:] if value != "BY"]
                if len(values) != 2:
                    raise reader.error("%s needs two values" % word)
                macro.attributes[word] = tuple(values)
            else:
                macro.attributes[word] = " ".join(words[1:])
        elif word in MACRO_SKIPPED:
            reader.statement()
        elif word == "PIN":
            reader.take()
            pin = read_lef_pin(reader, reader.take())
            if pin.name in macro.pins:
                raise reader.error("pin %s given twice" % pin.name)
            macro.pins[pin.name] = pin
        elif word in ("OBS", "DENSITY"):
            reader.take()
            while reader.peek() != "END":
                reader.statement()
            reader.take()
        else:
            raise reader.error("unknown statement '%s' in MACRO %s" % (word, name))
    if "SIZE" not in macro.attributes:
        raise ParseError("%s: MACRO %s has no SIZE" % (reader.path, name))
    return macro


def read_lef_pin(reader, name):
    pin = LefPin(name)
    while True:
        word = reader.peek()
        if word == "END":
            reader.end(name)
            break
        if word == "PORT":
            reader.take()
            pin.ports.append(read_lef_port(reader, name))
            continue
        words = reader.statement()
        if word == "DIRECTION":
            pin.direction = " ".join(words[1:])
        elif word == "USE":
            pin.use = " ".join(words[1:])
        elif word not in PIN_SKIPPED and not word.startswith("ANTENNA"):
            raise reader.error("unknown statement '%s' in pin %s" % (word, name))
    if not pin.ports:
        raise reader.error("pin %s has no port" % name)
    return pin


def read_lef_port(reader, pin):
    shapes = []
    layer = None
    while reader.peek() != "END":
        words = reader.statement()
        if not words:
            raise reader.error("empty statement in a port of pin %s" % pin)
        keyword = words[0]
        if keyword == "LAYER" and len(words) >= 2:
            layer = words[1]
        elif keyword in ("CLASS", "WIDTH"):
            pass
        elif keyword in ("RECT", "POLYGON", "VIA"):
            values = words[1:]
            if values[:1] == ["MASK"]:
                values = values[2:]
            if keyword == "VIA":
                if len(values) != 3:
                    raise reader.error("VIA in pin %s needs a point and a name" % pin)
                shapes.append(("via", values[2], (reader.number(values[0]), reader.number(values[1]))))
                continue
            if layer is None:
                raise reader.error("%s ahead of any LAYER in pin %s" % (keyword, pin))
            coordinates = [reader.number(value) for value in values]
            if keyword == "RECT":
                if len(coordinates) != 4:
                    raise reader.error("RECT in pin %s needs four values" % pin)
                x1, y1, x2, y2 = coordinates
                shapes.append(("rect", layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            else:
                if len(coordinates) < 6 or len(coordinates) % 2:
                    raise reader.error("POLYGON in pin %s needs three or more points" % pin)
                shapes.append(("polygon", layer, tuple(zip(coordinates[0::2], coordinates[1::2]))))
        else:
            raise reader.error("unknown statement '%s' in a port of pin %s" % (keyword, pin))
    reader.take()
    if not shapes:
        raise reader.error("a port of pin %s has no shape" % pin)
    return tuple(sorted(shapes))


# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------

def size_text(shape):
    return "%s x %s um" % (micron_text(shape[4] - shape[2]), micron_text(shape[5] - shape[3]))


def shapes_difference(design, reference):
    """Shapes that one side has and the other lacks, as one phrase."""
    design_shapes = Counter(shape for port in design for shape in port)
    reference_shapes = Counter(shape for port in reference for shape in port)
    extra = sorted((design_shapes - reference_shapes).elements())
    missing = sorted((reference_shapes - design_shapes).elements())
    parts = []
    if extra:
        parts.append("the design has %s%s" % (shape_text(extra[0]),
                                              " and %d more" % (len(extra) - 1) if len(extra) > 1 else ""))
    if missing:
        parts.append("the reference has %s%s" % (shape_text(missing[0]),
                                                 " and %d more" % (len(missing) - 1) if len(missing) > 1 else ""))
    if not parts:
        parts.append("the shapes are grouped into ports differently (%d ports, reference %d)"
                     % (len(design), len(reference)))
    return ", ".join(parts)


def single_rect(pin):
    if len(pin.placements) == 1 and len(pin.placements[0][2]) == 1 and pin.placements[0][2][0][0] == "rect":
        return pin.placements[0]
    return None


def def_pin_difference(design, reference):
    placed = single_rect(design)
    wanted = single_rect(reference)
    if placed is None or wanted is None:
        return shapes_difference(design.geometry, reference.geometry)

    (origin, orientation, (shape,)) = placed
    (reference_origin, reference_orientation, (reference_shape,)) = wanted
    parts = []
    if origin != reference_origin or orientation != reference_orientation or shape[1] != reference_shape[1]:
        turned = orientation != reference_orientation
        parts.append("placed at %s%s on %s, reference %s%s on %s" % (
            point_text(origin), " " + orientation if turned else "", shape[1],
            point_text(reference_origin), " " + reference_orientation if turned else "", reference_shape[1]))
    if size_text(shape) != size_text(reference_shape):
        parts.append("size %s, reference %s" % (size_text(shape), size_text(reference_shape)))
    if not parts:
        parts.append("rectangle %s, reference %s" % (shape_text(shape), shape_text(reference_shape)))
    return ", ".join(parts)


def compare_pin_sets(report, label, design, reference):
    for name in sorted(set(reference) - set(design)):
        report.fail("%s %s" % (label, name), "missing from the design")
    for name in sorted(set(design) - set(reference)):
        report.fail("%s %s" % (label, name), "not in the reference")
    return sorted(set(design) & set(reference))


def compare_layouts(report, design, reference, supply_layer):
    if design.dbu != reference.dbu:
        print("NOTE units: the design has %d database units per micron and the reference %d, "
              "so both are compared in nm after exact conversion" % (design.dbu, reference.dbu))
    if design.design != reference.design:
        report.fail("design", "%s, reference %s" % (design.design, reference.design))
    if design.die != reference.die:
        report.fail("outline", "%s, reference %s" % (outline_text(design.die), outline_text(reference.die)))

    for name in compare_pin_sets(report, "pin", design.pins, reference.pins):
        pin = design.pins[name]
        wanted = reference.pins[name]
        label = "%s %s" % ("supply pin" if wanted.supply() else "pin", name)
        for attribute in ("net", "direction", "use", "special"):
            value = getattr(pin, attribute)
            reference_value = getattr(wanted, attribute)
            if value != reference_value:
                report.fail(label, "%s %s, reference %s" % (attribute, value, reference_value))
        if pin.geometry != wanted.geometry:
            report.fail(label, def_pin_difference(pin, wanted))

    # Supply nets by name and use
    for layout, side in ((design, "design"), (reference, "reference")):
        for pin in layout.pins.values():
            if pin.supply() and layout.special_nets.get(pin.net) != pin.use:
                report.fail("supply pin %s" % pin.name, "net %s is no special %s net in the %s" % (
                    pin.net, pin.use, side))
        if supply_layer:
            check_supply_layer(report, side, [(pin.name, pin.geometry) for pin in layout.pins.values()
                                              if pin.supply()], supply_layer)
    design_supplies = {net: use for net, use in design.special_nets.items() if use in SUPPLY_USES}
    reference_supplies = {net: use for net, use in reference.special_nets.items() if use in SUPPLY_USES}
    if design_supplies != reference_supplies:
        report.fail("supply nets", "%s, reference %s" % (
            ", ".join("%s %s" % item for item in sorted(design_supplies.items())) or "none",
            ", ".join("%s %s" % item for item in sorted(reference_supplies.items())) or "none"))


def check_supply_layer(report, side, supplies, layer):
    if not supplies:
        report.fail("supply pins", "the %s has no supply pin" % side)
    for name, geometry in supplies:
        layers = sorted(set(shape[1] for port in geometry for shape in port if shape[0] != "via"))
        vias = [shape for port in geometry for shape in port if shape[0] == "via"]
        if layers != [layer] or vias:
            report.fail("supply pin %s" % name, "shapes on %s in the %s, where supply pins are on %s only" % (
                ", ".join(layers + ["via " + via[1] for via in vias]), side, layer))


def attribute_text(value):
    if isinstance(value, tuple):
        return " x ".join(micron_text(part) for part in value) + " um"
    return value or "none"


def compare_views(report, design, reference, supply_layer):
    if design.name != reference.name:
        report.fail("lef macro", "%s, reference %s" % (design.name, reference.name))
    for attribute in ("SIZE", "CLASS", "FOREIGN", "ORIGIN"):
        value = design.attributes.get(attribute)
        reference_value = reference.attributes.get(attribute)
        if value != reference_value:
            report.fail("lef %s" % attribute.lower(), "%s, reference %s" % (
                attribute_text(value), attribute_text(reference_value)))

    for name in compare_pin_sets(report, "lef pin", design.pins, reference.pins):
        pin = design.pins[name]
        wanted = reference.pins[name]
        for attribute in ("direction", "use"):
            value = getattr(pin, attribute)
            reference_value = getattr(wanted, attribute)
            if value != reference_value:
                report.fail("lef pin %s" % name, "%s %s, reference %s" % (attribute, value, reference_value))
        if sorted(pin.ports) == sorted(wanted.ports):
            continue
        if [len(port) for port in pin.ports] == [len(port) for port in wanted.ports] == [1]:
            report.fail("lef pin %s" % name, "rectangle %s, reference %s" % (
                shape_text(pin.ports[0][0]), shape_text(wanted.ports[0][0])))
        else:
            report.fail("lef pin %s" % name, shapes_difference(sorted(pin.ports), sorted(wanted.ports)))

    if supply_layer:
        for macro, side in ((design, "design view"), (reference, "reference view")):
            check_supply_layer(report, side, [(pin.name, pin.ports) for pin in macro.pins.values()
                                              if pin.supply()], supply_layer)


# ----------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------

def plant_def(source, copy, kind, pin_name, shift):
    """Moves the pin's placement, or widens its first rectangle, by shift."""
    changed = 0
    dbu = None
    section = None
    inside = False
    with open(source, errors="replace") as handle, open(copy, "w") as out:
        for line in handle:
            words = tokens_of(line) if section == "PINS" or dbu is None or line.startswith("PINS") else None
            if words is None:
                out.write(line)
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                dbu = int(words[3])
            elif words[:1] == ["PINS"]:
                section = "PINS"
            elif words[:2] == ["END", "PINS"]:
                section = None
            elif section == "PINS":
                if words[:2] == ["-", pin_name]:
                    inside = True
                if inside and not changed:
                    line, changed = plant_def_line(line, kind, shift, dbu)
                if ";" in words:
                    inside = False
            out.write(line)
    if changed != 1:
        raise ParseError("%s: pin %s has no %s to change" % (
            source, pin_name, "placement" if kind == "move" else "rectangle"))


def plant_def_line(line, kind, shift, dbu):
    offset = shift * dbu
    if offset.denominator != 1:
        raise ParseError("a shift of %s um is not a whole number of database units" % micron_text(shift))
    pattern = (r"(\+ (?:FIXED|PLACED|COVER) \( )(-?\d+)" if kind == "move"
               else r"(\+ LAYER \S+ \( -?\d+ -?\d+ \) \( )(-?\d+)")
    return re.subn(pattern, lambda match: match.group(1) + str(int(match.group(2)) + int(offset)), line, count=1)


def plant_lef(source, copy, pin_name, shift):
    """Moves every rectangle of the pin along x by shift."""
    changed = 0
    inside = False
    with open(source, errors="replace") as handle, open(copy, "w") as out:
        for line in handle:
            words = tokens_of(line)
            if words[:2] == ["PIN", pin_name]:
                inside = True
            elif words[:2] == ["END", pin_name]:
                inside = False
            elif inside and words[:1] == ["RECT"] and len(words) >= 6:
                x1, y1, x2, y2 = (number(value) for value in words[-5:-1])
                indent = line[:len(line) - len(line.lstrip())]
                line = "%sRECT  %s %s %s %s ;\n" % (indent, micron_text(x1 + shift), micron_text(y1),
                                                    micron_text(x2 + shift), micron_text(y2))
                changed += 1
            out.write(line)
    if not changed:
        raise ParseError("%s: pin %s has no rectangle to move" % (source, pin_name))


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Outline, pins and LEF view of a design against a reference, "
                                                 "exactly, or with --plant a copy with one pin changed")
    parser.add_argument("--reference", help="reference DEF")
    parser.add_argument("--design", help="DEF to compare with it")
    parser.add_argument("--reference-lef", help="reference LEF view")
    parser.add_argument("--design-lef", help="LEF view to compare with it")
    parser.add_argument("--supply-layer", help="the only layer that supply pins may use")
    parser.add_argument("--plant", choices=["move", "resize", "move-lef"],
                        help="write a copy of --source with one pin changed")
    parser.add_argument("--source", help="DEF or LEF to copy with --plant")
    parser.add_argument("--out", help="copy written by --plant")
    parser.add_argument("--pin", help="pin changed by --plant")
    parser.add_argument("--shift", type=Fraction, help="move or growth in um for --plant")
    arguments = parser.parse_args()

    try:
        if arguments.plant:
            if not (arguments.source and arguments.out and arguments.pin) or arguments.shift is None:
                parser.error("--plant needs --source, --out, --pin and --shift")
            if arguments.plant == "move-lef":
                plant_lef(arguments.source, arguments.out, arguments.pin, arguments.shift)
            else:
                plant_def(arguments.source, arguments.out, arguments.plant, arguments.pin, arguments.shift)
            print("planted: %s of pin %s by %s um in %s" % (
                arguments.plant, arguments.pin, micron_text(arguments.shift), arguments.out))
            return 0

        if not (arguments.reference and arguments.design):
            parser.error("--reference and --design are required")
        if bool(arguments.reference_lef) != bool(arguments.design_lef):
            parser.error("--reference-lef and --design-lef go together")

        report = Report()
        reference = read_def(arguments.reference)
        design = read_def(arguments.design)
        compare_layouts(report, design, reference, arguments.supply_layer)
        views = None
        if arguments.reference_lef:
            reference_view = read_lef(arguments.reference_lef)
            views = read_lef(arguments.design_lef)
            compare_views(report, views, reference_view, arguments.supply_layer)
    except ParseError as error:
        print("ERROR %s" % error)
        print("pin_compare: FAIL, an input could not be read")
        return 2

    if report.failures:
        print("pin_compare: FAIL, %s" % plural(report.failures, "difference"))
        return 1
    supplies = sum(1 for pin in reference.pins.values() if pin.supply())
    summary = "pin_compare: PASS, %s, %s, outline %s" % (
        plural(len(reference.pins) - supplies, "pin"), plural(supplies, "supply pin"), outline_text(reference.die))
    if views is not None:
        summary += ", LEF view with %s" % plural(len(views.pins), "pin")
    print(summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
