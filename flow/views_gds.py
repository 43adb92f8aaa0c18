# ----------------------------------------------------------------------
# views_gds.py
# Hand-off GDS with merged SRAMs and drawn pins
# ----------------------------------------------------------------------

import os
import shutil
import sys

import pya

environment = os.environ
source = environment["VIEW_GDS_IN"]
target = environment["VIEW_GDS_OUT"]

layout = pya.Layout()
layout.read(source)
top = layout.top_cell()

# Each SRAM must carry its own layout, not an empty abstract
for path in environment["FLOW_MACRO_GDS"].split():
    name = os.path.splitext(os.path.basename(path))[0]
    cell = layout.cell(name)
    if cell is None:
        print("views gds: %s holds no %s" % (source, name))
        sys.exit(1)
    if cell.child_cells() == 0:
        print("views gds: the layout of %s was not merged in %s" % (name, source))
        sys.exit(1)

# Block pins need a copy on the drawing datatype (20) beside the pin
# datatype (16), or the wires of the next level can stop short of them.
# Pins that the drawing already covers are left as they are.
added = 0
for metal in (67, 68, 69, 70, 71, 72):
    pin_layer = layout.find_layer(metal, 16)
    if pin_layer is None:
        continue
    drawing_layer = layout.layer(metal, 20)
    pins = pya.Region(top.shapes(pin_layer))
    uncovered = pins - pya.Region(top.shapes(drawing_layer))
    missing = pins.interacting(uncovered)
    top.shapes(drawing_layer).insert(missing)
    added += missing.count()

if added:
    layout.write(target)
    print("views gds: %s written with %d pin shapes drawn" % (target, added))
else:
    shutil.copyfile(source, target)
    print("views gds: %s copied, every pin already drawn" % target)
