#!/usr/bin/env python3
# ----------------------------------------------------------------------
# splice_nets.py
# Routed nets of a scratch DEF into the edited DEF
# ----------------------------------------------------------------------

"""Replaces the NETS statements of the named nets in a layout DEF with
those of a routed DEF of the same design, and leaves every other line as
it is. Each spliced net must have the same pins on both sides and carry
wire, or nothing is written."""

import argparse
import re
import sys


def net_statements(text):
    """(start, end) of the NETS section, and {net: statement}."""
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        raise ValueError("no NETS section")
    body = text[start.end():end.start()]
    statements = {}
    for statement in re.split(r"(?m)^(?=    - )", body):
        if statement.strip():
            statements[statement.split()[1]] = statement
    return start.end(), end.start(), statements


def pins(statement):
    head = re.split(r"\s\+ ", statement, maxsplit=1)[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def layers(statement):
    return sorted(set(re.findall(r"(?:ROUTED|NEW) (\S+)", statement)))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--layout", required=True, help="edited DEF")
    parser.add_argument("--routed", required=True, help="scratch DEF with the nets routed")
    parser.add_argument("--nets", required=True, help="nets to splice, one a line")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    layout = open(options.layout).read()
    begin, end, statements = net_statements(layout)
    _, _, routed = net_statements(open(options.routed).read())
    names = open(options.nets).read().split()

    errors = []
    for name in names:
        if name not in statements or name not in routed:
            errors.append("%s is missing from the %s DEF" % (name, "layout" if name not in statements else "routed"))
        elif pins(statements[name]) != pins(routed[name]):
            errors.append("%s has other pins in the routed DEF" % name)
        elif "ROUTED" not in routed[name]:
            errors.append("%s has no wire in the routed DEF" % name)
    if errors:
        for error in errors:
            print("FAIL splice: %s" % error)
        return 1

    for name in names:
        print("%-40s %-24s %s" % (name, " ".join(layers(statements[name])) or "no wire", " ".join(layers(routed[name]))))
        statements[name] = routed[name]
    with open(options.out, "w") as handle:
        handle.write(layout[:begin])
        handle.write("".join(statements.values()))
        handle.write(layout[end:])
    print("splice: %d nets of %d replaced" % (len(names), len(statements)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
