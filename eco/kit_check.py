#!/usr/bin/env python3
# ----------------------------------------------------------------------
# kit_check.py
# Holds the updated kit to the release's changes
# ----------------------------------------------------------------------

import argparse
import fnmatch
import os
import re
import sys
from pathlib import Path

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms/sky130hd"

# Written out here, not taken from the update script, so that a slip in
# one of the two shows
RAISED = {"met1", "met2", "met3", "met4"}
RULES_LAYERS = {1: "li1", 2: "met1", 3: "met2", 4: "met3", 5: "met4", 6: "met5"}
BANNED = re.compile(r"sky130_fd_sc_hd__(xor3_\d+|xnor3_\d+|mux4_\d+|dlygate4sd1_1)$")
FACTOR = 1.10
TOLERANCE = 2e-5

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def ratio_ok(was, now, expected):
    if was == 0.0:
        return now == 0.0
    return abs(now / was - expected) <= TOLERANCE * expected


def expected_ratio(layer):
    return FACTOR if layer in RAISED else 1.0


# ----------------------------------------------------------------------
# Technology LEF
# ----------------------------------------------------------------------

CAPACITANCE_LINE = re.compile(r"^\s*(EDGECAPACITANCE|CAPACITANCE CPERSQDIST)\s+(\S+)\s*;", re.M)


def layer_blocks(text):
    return {name: body for name, body in re.findall(r"^LAYER (\w+)\n(.*?)^END \1", text, re.M | re.S)}


def check_tech_lef(was_path, now_path):
    was_text, now_text = was_path.read_text(), now_path.read_text()
    if CAPACITANCE_LINE.sub("", was_text) != CAPACITANCE_LINE.sub("", now_text):
        fail(f"{now_path.name}: lines other than the capacitances differ from the kit")
    was, now = layer_blocks(was_text), layer_blocks(now_text)
    seen = set()
    for layer, body in was.items():
        values = dict((key, float(value)) for key, value in CAPACITANCE_LINE.findall(body))
        updated = dict((key, float(value)) for key, value in CAPACITANCE_LINE.findall(now.get(layer, "")))
        if values.keys() != updated.keys():
            fail(f"{now_path.name}: layer {layer} has other capacitance statements than the kit")
            continue
        for key, value in values.items():
            if not ratio_ok(value, updated[key], expected_ratio(layer)):
                fail(f"{now_path.name}: {layer} {key} ratio {updated[key] / value:.4f}, expected {expected_ratio(layer):.2f}")
            seen.add(layer)
    if not RAISED <= seen:
        fail(f"{now_path.name}: no capacitance found on {' '.join(sorted(RAISED - seen))}")
    print(f"tech LEF: capacitance of {len(seen)} layers compared")


# ----------------------------------------------------------------------
# Extraction rules
# ----------------------------------------------------------------------

def rows(text):
    """(line number, layer number, table, words) of every line."""
    metal, table = None, None
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if words[:1] == ["Metal"]:
            metal, table = int(words[1]), words[2]
        elif words[:2] == ["END", "DIST"]:
            table = None
        yield number, metal, table, words


def check_rules(was_path, now_path):
    was, now = list(rows(was_path.read_text())), list(rows(now_path.read_text()))
    if len(was) != len(now):
        fail(f"{now_path.name}: {len(now)} lines, the kit's file has {len(was)}")
        return
    ratios = {}
    for (number, metal, table, old), (_, _, _, new) in zip(was, now):
        numeric = table and len(old) == 4 and re.match(r"[\d.]", old[0])
        if not numeric:
            if old != new:
                fail(f"{now_path.name}:{number}: a structural line differs from the kit")
            continue
        layer = RULES_LAYERS[metal]
        wanted = [1.0, 1.0, 1.0, 1.0] if table == "RESOVER" else [1.0, expected_ratio(layer), expected_ratio(layer), 1.0]
        for column, (a, b, expected) in enumerate(zip(map(float, old), map(float, new), wanted)):
            if not ratio_ok(a, b, expected):
                fail(f"{now_path.name}:{number}: {layer} {table} column {column + 1} ratio {b / a:.4f}, expected {expected:.2f}")
            elif a and column in (1, 2) and table != "RESOVER":
                ratios.setdefault(layer, set()).add(round(b / a, 3))
    raised = {layer for layer, found in ratios.items() if found == {FACTOR}}
    if raised != RAISED:
        fail(f"{now_path.name}: capacitance raised on {' '.join(sorted(raised)) or 'no layer'}")
    print(f"{now_path.name}: capacitance ratios by layer {dict(sorted((k, sorted(v)) for k, v in ratios.items()))}")


# ----------------------------------------------------------------------
# Wire values
# ----------------------------------------------------------------------

def check_set_rc(was_path, now_path):
    pattern = re.compile(r"set_layer_rc -layer (\w+) -capacitance (\S+) -resistance (\S+)")
    was = {layer: (float(c), float(r)) for layer, c, r in pattern.findall(was_path.read_text())}
    now = {layer: (float(c), float(r)) for layer, c, r in pattern.findall(now_path.read_text())}
    if was.keys() != now.keys() or not RAISED <= now.keys():
        fail(f"{now_path.name}: layers {sorted(now)} against the kit's {sorted(was)}")
        return
    for layer, (capacitance, resistance) in was.items():
        if not ratio_ok(capacitance, now[layer][0], expected_ratio(layer)):
            fail(f"{now_path.name}: {layer} capacitance ratio {now[layer][0] / capacitance:.4f}")
        if not ratio_ok(resistance, now[layer][1], 1.0):
            fail(f"{now_path.name}: {layer} resistance changed")
    if pattern.sub("", was_path.read_text()) != pattern.sub("", now_path.read_text()):
        fail(f"{now_path.name}: other lines differ from the kit")
    print(f"{now_path.name}: {len(was)} layers compared")


# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------

def cells(text):
    """{name: the cell group's text}, split at each cell header of the library's indentation."""
    heads = list(re.finditer(r'^    cell \("([^"]+)"\) \{', text, re.M))
    found = {}
    for index, head in enumerate(heads):
        end = heads[index + 1].start() if index + 1 < len(heads) else text.rfind("}")
        found[head[1]] = text[head.start():end]
    return found, text[:heads[0].start()] if heads else text


def check_liberty(was_path, now_path):
    was, was_header = cells(was_path.read_text())
    now, now_header = cells(now_path.read_text())
    gone, added = was.keys() - now.keys(), now.keys() - was.keys()
    expected = {name for name in was if BANNED.match(name)}
    if not expected:
        fail(f"{was_path.name}: the kit has none of the banned cells, so nothing was checked")
    if gone != expected or added:
        fail(f"{now_path.name}: removed {sorted(gone)}, added {sorted(added)}, expected to remove {sorted(expected)}")
    left = [name for name in now if BANNED.match(name)]
    if left:
        fail(f"{now_path.name}: banned cells remain: {' '.join(left)}")
    if was_header != now_header:
        fail(f"{now_path.name}: the library header differs from the kit")
    changed = [name for name in now.keys() & was.keys() if was[name] != now[name]]
    if changed:
        fail(f"{now_path.name}: kept cells differ from the kit: {' '.join(sorted(changed)[:5])}")
    print(f"{now_path.name}: {len(was)} cells, {len(gone)} removed, {len(now)} kept unchanged")


def check_dont_use(path):
    patterns = path.read_text().split()
    names = [f"sky130_fd_sc_hd__{stem}" for stem in ("xor3_1", "xor3_4", "xnor3_2", "mux4_1", "mux4_4", "dlygate4sd1_1")]
    missed = [name for name in names if not any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
    caught = [name for name in ("sky130_fd_sc_hd__xor2_1", "sky130_fd_sc_hd__mux2_1", "sky130_fd_sc_hd__dlygate4sd2_1")
              if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
    if missed or caught:
        fail(f"{path.name}: misses {missed}, wrongly bans {caught}")
    print(f"{path.name}: {len(patterns)} patterns")


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Compare the updated kit with the installed one.")
    parser.add_argument("--kit", type=Path, required=True, help="folder of the updated kit")
    kit = parser.parse_args().kit

    try:
        check_tech_lef(PLATFORM / "lef/sky130_fd_sc_hd.tlef", kit / "sky130_fd_sc_hd.tlef")
        for rc in ("min", "nom", "max"):
            name = f"rules.openrcx.sky130A.{rc}.calibre"
            check_rules(PDK_ROOT / "sky130A/libs.tech/openlane" / name, kit / name)
        check_set_rc(PLATFORM / "setRC.tcl", kit / "setRC.tcl")
        for corner in ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"):
            name = f"sky130_fd_sc_hd__{corner}.lib"
            check_liberty(PDK_ROOT / "sky130A/libs.ref/sky130_fd_sc_hd/lib" / name, kit / name)
        check_dont_use(kit / "dont_use.txt")
    except (OSError, ValueError, KeyError, IndexError) as error:
        fail(f"cannot compare: {error}")

    if failures:
        print(f"kit check: {len(failures)} failures")
        sys.exit(1)
    print("kit check: pass")


if __name__ == "__main__":
    main()
