#!/usr/bin/env python3
# ----------------------------------------------------------------------
# kit_update.py
# Writes the updated sky130hd kit of the release
# ----------------------------------------------------------------------

import argparse
import fnmatch
import os
import re
from pathlib import Path

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms/sky130hd"
CELL_LIBERTY = PDK_ROOT / "sky130A/libs.ref/sky130_fd_sc_hd/lib"
RCX_RULES = PDK_ROOT / "sky130A/libs.tech/openlane"

TECH_LEF = PLATFORM / "lef/sky130_fd_sc_hd.tlef"
CELL_LEF = PLATFORM / "lef/sky130_fd_sc_hd_merged.lef"
CELL_GDS = PLATFORM / "gds/sky130_fd_sc_hd.gds"
SET_RC = PLATFORM / "setRC.tcl"

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
RC_CORNERS = ["min", "nom", "max"]

# ----------------------------------------------------------------------
# Release contents
# ----------------------------------------------------------------------

BANNED = [
    "sky130_fd_sc_hd__xor3_*",
    "sky130_fd_sc_hd__xnor3_*",
    "sky130_fd_sc_hd__mux4_*",
    "sky130_fd_sc_hd__dlygate4sd1_*",
]
RAISED_LAYERS = ["met1", "met2", "met3", "met4"]
FACTOR = 1.10


def banned(cell):
    return any(fnmatch.fnmatchcase(cell, pattern) for pattern in BANNED)


def scaled(text):
    """A number times the factor, in the kit's own notation."""
    if "E" in text.upper():
        mantissa, exponent = re.split(r"[eE]", text)
        return f"{float(mantissa) * FACTOR:.6g}E{exponent}"
    return f"{float(text) * FACTOR:.6g}"


# ----------------------------------------------------------------------
# Technology LEF
# ----------------------------------------------------------------------

def routing_layers(text):
    return [name for name, body in re.findall(r"^LAYER (\w+)\n(.*?)^END \1", text, re.M | re.S)
            if re.search(r"^\s*TYPE ROUTING ;", body, re.M)]


def update_tech_lef(text):
    def layer(match):
        name, body = match[1], match[2]
        if name in RAISED_LAYERS:
            body, edges = re.subn(r"(^\s*EDGECAPACITANCE )(\S+)", lambda m: m[1] + scaled(m[2]), body, flags=re.M)
            body, areas = re.subn(r"(^\s*CAPACITANCE CPERSQDIST )(\S+)", lambda m: m[1] + scaled(m[2]), body, flags=re.M)
            if (edges, areas) != (1, 1):
                raise SystemExit(f"kit_update: {TECH_LEF} layer {name} lacks one of its capacitances")
        return f"LAYER {name}\n{body}END {name}"

    return re.sub(r"^LAYER (\w+)\n(.*?)^END \1", layer, text, flags=re.M | re.S)


# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------

# Strings and comments are skipped, so that only real braces count
TOKENS = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|[{}]', re.S)
CELL = re.compile(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{')


def liberty_cells(text):
    """[(name, start, end)] of every cell group, end past its closing line and the blank lines after it."""
    cells, depth, opened = [], 0, None
    for token in TOKENS.finditer(text):
        if token[0] == "{":
            depth += 1
            if depth == 2:
                line_start = text.rfind("\n", 0, token.start()) + 1
                head = CELL.search(text, line_start, token.end())
                opened = (head[1], line_start) if head else None
        elif token[0] == "}":
            depth -= 1
            if depth == 1 and opened:
                end = text.find("\n", token.end())
                end = len(text) if end < 0 else end + 1
                while text.startswith("\n", end):
                    end += 1
                cells.append((opened[0], opened[1], end))
                opened = None
    if depth != 0:
        raise SystemExit("kit_update: unbalanced braces in a Liberty file")
    return cells


def update_liberty(text):
    kept, last, removed = [], 0, []
    for name, start, end in liberty_cells(text):
        if banned(name):
            kept.append(text[last:start])
            last = end
            removed.append(name)
    kept.append(text[last:])
    return "".join(kept), removed


# ----------------------------------------------------------------------
# Extraction rules
# ----------------------------------------------------------------------

# The rules number the routing layers from 1 in the technology LEF's
# order (li1 is 1). A row of a capacitance table holds distance,
# coupling, fringe and resistance; RESOVER tables hold resistance only.
def update_rules(text, raised_numbers):
    lines, metal, table = text.splitlines(keepends=True), None, None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["Metal"]:
            metal, table = int(words[1]), words[2]
        elif words[:2] == ["END", "DIST"]:
            table = None
        elif table and table != "RESOVER" and metal in raised_numbers and len(words) == 4 and re.match(r"[\d.]", words[0]):
            words[1:3] = [f"{float(value) * FACTOR:.6g}" for value in words[1:3]]
            lines[index] = " ".join(words) + "\n"
    return "".join(lines)


# ----------------------------------------------------------------------
# Wire values for the placement and routing estimates
# ----------------------------------------------------------------------

def update_set_rc(text):
    def layer(match):
        return match[1] + (scaled(match[3]) if match[2] in RAISED_LAYERS else match[3])

    return re.sub(r"(set_layer_rc -layer (\w+) -capacitance )(\S+)", layer, text)


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the updated kit of the release.")
    parser.add_argument("--out", type=Path, required=True, help="folder of the updated kit")
    out = parser.parse_args().out
    out.mkdir(parents=True, exist_ok=True)

    tech = TECH_LEF.read_text()
    (out / TECH_LEF.name).write_text(update_tech_lef(tech))

    order = routing_layers(tech)
    raised_numbers = {order.index(name) + 1 for name in RAISED_LAYERS}
    for rc in RC_CORNERS:
        source = RCX_RULES / f"rules.openrcx.sky130A.{rc}.calibre"
        (out / source.name).write_text(update_rules(source.read_text(), raised_numbers))

    (out / SET_RC.name).write_text(update_set_rc(SET_RC.read_text()))

    for corner in CORNERS:
        source = CELL_LIBERTY / f"sky130_fd_sc_hd__{corner}.lib"
        text, removed = update_liberty(source.read_text())
        (out / source.name).write_text(text)
        print(f"{source.name}: {len(removed)} cells removed ({' '.join(sorted(removed))})")

    (out / "dont_use.txt").write_text("".join(f"{pattern}\n" for pattern in BANNED))

    # The cell LEF keeps the banned cells, so that the frozen DEF still reads
    (out / "lef.list").write_text(f"{(out / TECH_LEF.name).resolve()}\n{CELL_LEF}\n")
    (out / "gds.list").write_text(f"{CELL_GDS}\n")
    print(f"updated kit written to {out}")


if __name__ == "__main__":
    main()
