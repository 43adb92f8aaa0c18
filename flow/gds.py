# ----------------------------------------------------------------------
# gds.py
# GDS of the final layout with cells and SRAMs merged
# ----------------------------------------------------------------------

import os
import sys

import pya

environment = os.environ
block = environment["FLOW_BLOCK"]
stage_dir = os.path.join(environment["FLOW_BUILD"], "final")
platform = environment["FLOW_PLATFORM_DIR"]

# ----------------------------------------------------------------------
# Reader settings
# ----------------------------------------------------------------------

# The kit's technology file gives the layer map of the LEF/DEF reader. The
# LEF files are named here with full paths, because the technology file
# looks for them beside the DEF.
technology = pya.Technology()
technology.load(os.path.join(platform, "sky130hd.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
lef_files = [environment["FLOW_TECH_LEF"], environment["FLOW_CELL_LEF"]]
lef_files += environment["FLOW_MACRO_LEF"].split()
config.lef_files = [os.path.abspath(path) for path in lef_files]
config.read_lef_with_def = False

# Cell and SRAM layouts stand in for their LEF abstracts. The SRAM LEFs
# name no FOREIGN cell, so the reader is told to take every macro from the
# layouts, or it leaves the SRAM cells empty.
macro_layouts = []
for path in environment["FLOW_CELL_GDS"].split() + environment["FLOW_MACRO_GDS"].split():
    layout = pya.Layout()
    layout.read(path)
    macro_layouts.append(layout)
config.macro_layouts = macro_layouts
config.macro_resolution_mode = 2

# ----------------------------------------------------------------------
# Merge
# ----------------------------------------------------------------------

layout = pya.Layout()
layout.read(os.path.join(stage_dir, block + ".def"), options)
top = layout.top_cell()

# Every placed cell must have come with a layout of its own
empty = sorted({layout.cell(instance.cell_index).name
                for instance in top.each_inst()
                if layout.cell(instance.cell_index).is_empty()})
if empty:
    print("gds: no layout for " + ", ".join(empty[:20]))
    sys.exit(1)

# Each SRAM must carry its own layout, not the abstract of its LEF
for path in environment["FLOW_MACRO_GDS"].split():
    name = os.path.splitext(os.path.basename(path))[0]
    cell = layout.cell(name)
    if cell is not None and cell.child_cells() == 0:
        print("gds: the layout of %s was not merged" % name)
        sys.exit(1)

# Block pins are written on the pin datatype (16) only. A copy on the
# drawing datatype (20) lets the wires of the next level reach them.
for metal in (67, 68, 69, 70, 71, 72):
    pin_layer = layout.find_layer(metal, 16)
    if pin_layer is None:
        continue
    drawing_layer = layout.layer(metal, 20)
    top.shapes(drawing_layer).insert(top.shapes(pin_layer))

layout.write(os.path.join(stage_dir, block + ".gds"))
print("gds: %s written with %d cells" % (block + ".gds", layout.cells()))
