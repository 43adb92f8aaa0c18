#!/usr/bin/env python3
# ----------------------------------------------------------------------
# rename_frozen.py
# Renamed copy of the frozen RTL for lock-step runs
# ----------------------------------------------------------------------

"""Renamed copy of a design's RTL, to be compiled beside the revision."""

import argparse
import json
import pathlib
import re
import sys

# ----------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("design", help="design file whose files list is copied")
parser.add_argument("out", help="folder of the copy and its list files.f")
parser.add_argument("--suffix", default="_frozen")
arguments = parser.parse_args()

files = json.load(open(arguments.design))["files"]
if not files:
    sys.exit(f"FAIL rename: {arguments.design} lists no files")

# ----------------------------------------------------------------------
# Declared modules
# ----------------------------------------------------------------------

declaration = re.compile(r"^\s*module\s+(\w+)", re.M)
sources = {}
modules = set()
for name in files:
    text = pathlib.Path(name).read_text()
    found = declaration.findall(text)
    if not found:
        sys.exit(f"FAIL rename: {name} declares no module")
    sources[name] = text
    modules.update(found)

# ----------------------------------------------------------------------
# Renamed copies
# ----------------------------------------------------------------------

# Every module that the design declares is renamed, at its declaration and
# its instances. Kit cells and SRAM macros are declared elsewhere and keep
# their names. Comments and strings that name a module are renamed too,
# which is harmless.
pattern = re.compile(r"\b(" + "|".join(sorted(modules, key=len, reverse=True)) + r")\b")
out = pathlib.Path(arguments.out)
out.mkdir(parents=True, exist_ok=True)

listed = []
for name, text in sources.items():
    renamed = pattern.sub(lambda match: match.group(1) + arguments.suffix, text)
    target = out / pathlib.Path(name).name
    if str(target.resolve()) in listed:
        sys.exit(f"FAIL rename: two files are named {target.name}")
    target.write_text(renamed)
    listed.append(str(target.resolve()))

(out / "files.f").write_text("\n".join(listed) + "\n")
print(f"renamed {len(modules)} modules of {len(files)} files into {out}")
