# ----------------------------------------------------------------------
# masks.py
# Mask comparison of the ECO layout against its base
# ----------------------------------------------------------------------

import sys
import time

import pya

# ----------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------

DRAWN = [("li1", 67, 20), ("mcon", 67, 44), ("met1", 68, 20), ("via", 68, 44), ("met2", 69, 20),
         ("via2", 69, 44), ("met3", 70, 20), ("via3", 70, 44), ("met4", 71, 20), ("via4", 71, 44),
         ("met5", 72, 20)]
METALS = [("li1", 67), ("met1", 68), ("met2", 69), ("met3", 70), ("met4", 71), ("met5", 72)]
LAYERS = DRAWN + [(name + ".pin", number, 16) for name, number in METALS] \
               + [(name + ".label", number, 5) for name, number in METALS]
NUMBERS = {name: (number, datatype) for name, number, datatype in LAYERS}
NAMES = {(number, datatype): name for name, number, datatype in LAYERS}
DRAWN_NAMES = [name for name, _, _ in DRAWN]


def variable(name, default=None):
    value = globals().get(name, default)
    if value is None:
        print("FAIL masks: -rd %s=... is missing" % name)
        sys.exit(2)
    return value


def read(path):
    layout = pya.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        print("FAIL masks: %s has %d top cells" % (path, len(layout.top_cells())))
        sys.exit(1)
    return layout


def layer_index(layout, name):
    return layout.find_layer(*NUMBERS[name])


def layer_name(info):
    return NAMES.get((info.layer, info.datatype), "%d/%d" % (info.layer, info.datatype))


# ----------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------

# A copy of the layout with one 0.5 um square added on the given layer,
# at the top in the first spot from the lower left corner where no shape
# of the layer lies within 1 um, or at the origin of a named cell
def plant(layout, name, cell_name, path):
    index = layout.layer(*NUMBERS[name])
    micron = int(round(1 / layout.dbu))
    top = layout.top_cell()

    if cell_name:
        cell = layout.cell(cell_name)
        if cell is None or cell.cell_index() == top.cell_index():
            print("FAIL masks: no cell %s below the top" % cell_name)
            return 1
        cell.shapes(index).insert(pya.Box(0, 0, micron // 2, micron // 2))
        layout.write(path)
        print("masks: %s square in cell %s written to %s" % (name, cell_name, path))
        return 0

    outline = top.bbox()
    step = 5 * micron
    for y in range(outline.bottom + 2 * micron, outline.top - 2 * micron, step):
        for x in range(outline.left + 2 * micron, outline.right - 2 * micron, step):
            square = pya.Box(x, y, x + micron // 2, y + micron // 2)
            near = pya.RecursiveShapeIterator(layout, top, index, square.enlarged(micron, micron), False)
            if near.at_end():
                top.shapes(index).insert(square)
                layout.write(path)
                print("masks: %s square at (%.3f, %.3f) um written to %s"
                      % (name, x * layout.dbu, y * layout.dbu, path))
                return 0
    print("FAIL masks: no free spot on %s" % name)
    return 1


# ----------------------------------------------------------------------
# Hierarchy
# ----------------------------------------------------------------------

# Every cell below the top must be the same in both layouts. The masks can
# then differ only within the boxes of the shapes and instances that differ
# at the top, and the flattened masks need only be compared there.
class TopDifferences:

    def __init__(self, base, eco):
        self.layouts = (base, eco)
        self.top_name = base.top_cell().name
        self.problems = []
        self.one_sided = []
        self.windows = {name: pya.Region() for name in NUMBERS}
        self.wiring = {name: (pya.Region(), pya.Region()) for name in NUMBERS}
        self.texts = {name: 0 for name in NUMBERS}
        self.instances = ([], [])
        self.shapes = [0, 0]

        diff = pya.LayoutDiff()
        diff.on_begin_cell = self.begin_cell
        diff.on_cell_in_a_only = lambda cell: self.one_sided.append("cell %s is in the base only" % cell.name)
        diff.on_cell_in_b_only = lambda cell: self.one_sided.append("cell %s is in the ECO only" % cell.name)
        diff.on_begin_layer = lambda info, index_base, index_eco: setattr(self, "layer", layer_name(info))
        diff.on_layer_in_a_only = lambda info: self.layer_in_one("base", info)
        diff.on_layer_in_b_only = lambda info: self.layer_in_one("ECO", info)
        diff.on_instance_in_a_only = lambda instance, _: self.instance(0, instance)
        diff.on_instance_in_b_only = lambda instance, _: self.instance(1, instance)
        for kind in ("polygon", "box", "path"):
            setattr(diff, "on_%s_in_a_only" % kind, lambda shape, _: self.shape(0, shape))
            setattr(diff, "on_%s_in_b_only" % kind, lambda shape, _: self.shape(1, shape))
        diff.on_text_in_a_only = lambda text, _: self.text(text)
        diff.on_text_in_b_only = lambda text, _: self.text(text)
        diff.compare(base.top_cell(), eco.top_cell(), pya.LayoutDiff.Verbose)

    def begin_cell(self, cell_base, cell_eco):
        self.cell = cell_base.name
        self.layer = None

    def at_top(self, what):
        if self.cell != self.top_name:
            self.problems.append("cell %s differs (%s)" % (self.cell, what))
            return False
        return True

    # A layer of one layout only is compared over the whole outline
    def layer_in_one(self, side, info):
        name = layer_name(info)
        if name in NUMBERS:
            self.one_sided.append("layer %s is in the %s only" % (name, side))
            for layout in self.layouts:
                self.windows[name].insert(layout.top_cell().bbox())

    def instance(self, side, instance):
        layout = self.layouts[side]
        if not self.at_top("instance of %s" % layout.cell(instance.cell_index).name):
            return
        self.instances[side].append(instance)
        for name in NUMBERS:
            index = layer_index(layout, name)
            if index is None:
                continue
            box = instance.bbox(layout, index)
            if box.empty():
                continue
            self.windows[name].insert(box)
            cell_shapes = pya.Region(pya.RecursiveShapeIterator(layout, layout.cell(instance.cell_index), index))
            for transformation in instance.each_cplx_trans():
                self.wiring[name][side].insert(cell_shapes.transformed(transformation))

    def shape(self, side, shape):
        if not self.at_top("shape on %s" % self.layer) or self.layer not in NUMBERS:
            return
        self.shapes[side] += 1
        self.windows[self.layer].insert(shape.bbox())
        self.wiring[self.layer][side].insert(shape)

    def text(self, text):
        if self.at_top("text on %s" % self.layer) and self.layer in NUMBERS:
            self.texts[self.layer] += 1


# ----------------------------------------------------------------------
# Whole-layer areas
# ----------------------------------------------------------------------

class Sum(pya.TileOutputReceiver):

    def __init__(self):
        self.total = 0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.total += value


# Merged area of every layer over the whole layout, flattened in tiles
def full_areas(layouts, names, threads):
    processor = pya.TilingProcessor()
    processor.tile_size(200, 200)
    processor.threads = threads
    processor.dbu = layouts[0].dbu
    sums = {}
    for side, layout in enumerate(layouts):
        for name in names:
            index = layer_index(layout, name)
            if index is None:
                continue
            label = "layer_%d_%s" % (side, name.replace(".", "_"))
            sums[(side, name)] = Sum()
            processor.input(label, layout, layout.top_cell().cell_index(), index)
            processor.output(label + "_area", sums[(side, name)])
            processor.queue("_output(%s_area, %s.area(_tile.bbox))" % (label, label))
    processor.execute("mask areas")
    return {key: total.total for key, total in sums.items()}


# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------

# The flattened mask of one layer, cells included, within the windows
def mask(layout, name, windows):
    index = layer_index(layout, name)
    if index is None or windows.is_empty():
        return pya.Region()
    shapes = pya.RecursiveShapeIterator(layout, layout.top_cell(), index, windows, False)
    return pya.Region(shapes) & windows


def compare(base_path, eco_path, report_path, held, with_areas, threads):
    start = time.time()
    layouts = (read(base_path), read(eco_path))
    dbu = layouts[0].dbu
    if abs(dbu - layouts[1].dbu) > 1e-12:
        print("FAIL masks: database units differ (%g and %g um)" % (dbu, layouts[1].dbu))
        return 1
    unknown = [name for name in held if name not in NUMBERS]
    if unknown:
        print("FAIL masks: unknown held layer %s" % " ".join(unknown))
        return 1
    square_microns = dbu * dbu

    top = TopDifferences(*layouts)
    failed = sorted(set(top.problems))

    rows = []
    for name, number, datatype in LAYERS:
        windows = top.windows[name].merged()
        base_mask, eco_mask = (mask(layout, name, windows) for layout in layouts)
        removed = (base_mask - eco_mask).merged()
        added = (eco_mask - base_mask).merged()
        difference = (removed + added).merged()
        wiring = top.wiring[name][0] ^ top.wiring[name][1]
        rows.append({"name": name, "gds": "%d/%d" % (number, datatype),
                     "wiring": wiring.area() * square_microns, "wiring_polygons": wiring.count(),
                     "removed": removed.area() * square_microns, "added": added.area() * square_microns,
                     "xor": difference.area() * square_microns, "polygons": difference.count(),
                     "texts": top.texts[name], "box": difference.bbox(),
                     "changed": not difference.is_empty() or top.texts[name] > 0})

    areas = full_areas(layouts, DRAWN_NAMES, threads) if with_areas else {}

    # The whole-layer areas must move by exactly what the windows found
    for row in rows:
        name = row["name"]
        if (0, name) in areas or (1, name) in areas:
            move = (areas.get((1, name), 0) - areas.get((0, name), 0)) * square_microns
            if abs(move - (row["added"] - row["removed"])) > 0.001:
                failed.append("%s area moved by %.4f um2 over the whole layout but by %.4f um2 in the windows"
                              % (name, move, row["added"] - row["removed"]))

    for row in rows:
        if row["name"] in held and row["changed"]:
            box = row["box"]
            failed.append("%s is held and changed, XOR %.4f um2 in %d polygon(s) within (%.3f, %.3f) to "
                          "(%.3f, %.3f) um, %d texts differ"
                          % (row["name"], row["xor"], row["polygons"], box.left * dbu, box.bottom * dbu,
                             box.right * dbu, box.top * dbu, row["texts"]))

    lines = ["Masks of %s against %s" % (eco_path, base_path), ""]
    if not top.problems:
        lines.append("Every cell below the top is the same in both layouts. The masks are compared")
        lines.append("flattened, cells included, within the boxes of the %d base and %d ECO instances"
                     % (len(top.instances[0]), len(top.instances[1])))
        lines.append("and the %d base and %d ECO shapes that differ at the top." % tuple(top.shapes))
    lines += ["Note that %s." % message for message in top.one_sided]
    for row in rows:
        if row["wiring"] > 0 and row["xor"] == 0:
            lines.append("The top-level %s differs by %.4f um2 in %d polygons, each covered by %s that both"
                         % (row["name"], row["wiring"], row["wiring_polygons"], row["name"]))
            lines.append("layouts hold, so its mask is unchanged.")
    lines.append("")
    lines.append("The wiring XOR is that of the differing top-level shapes and instances alone, and the")
    lines.append("mask XOR that of the flattened masks. Base and ECO areas are those of whole layers.")
    lines.append("")

    lines.append("%-11s %-6s %14s %14s %11s %11s %11s %11s %8s %6s %s"
                 % ("layer", "gds", "base um2", "ECO um2", "wiring XOR", "removed", "added", "mask XOR",
                    "polygons", "texts", "changed"))
    for row in rows:
        whole = ["-" if (side, row["name"]) not in areas else "%.3f" % (areas[(side, row["name"])] * square_microns)
                 for side in (0, 1)]
        lines.append("%-11s %-6s %14s %14s %11.4f %11.4f %11.4f %11.4f %8d %6d %s"
                     % (row["name"], row["gds"], whole[0], whole[1], row["wiring"], row["removed"], row["added"],
                        row["xor"], row["polygons"], row["texts"], "yes" if row["changed"] else "no"))
    changed = [row["name"] for row in rows if row["changed"] and row["name"] in DRAWN_NAMES]
    others = [row["name"] for row in rows if row["changed"] and row["name"] not in DRAWN_NAMES]
    lines.append("")
    lines.append("masks changed: %d of %d (%s)" % (len(changed), len(DRAWN), " ".join(changed) or "none"))
    lines.append("pin and label layers changed: %s" % (" ".join(others) or "none"))
    lines.append("held: %s" % " ".join(held))
    lines.append("")
    lines += ["FAIL masks: %s" % message for message in failed]
    lines.append("masks: %s in %.0f s" % ("FAIL" if failed else "PASS", time.time() - start))

    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

if globals().get("plant_layer"):
    status = plant(read(variable("eco")), variable("plant_layer"), globals().get("plant_cell"), variable("out"))
else:
    status = compare(variable("base"), variable("eco"), variable("report"),
                     variable("held", "via3 met4 via4 met5 li1").split(),
                     variable("areas", "1") == "1", int(variable("threads", "4")))
sys.exit(status)
