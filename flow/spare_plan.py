#!/usr/bin/env python3
# ----------------------------------------------------------------------
# spare_plan.py
# Places of the spare cell groups, by band
# ----------------------------------------------------------------------

"""Spread the spare groups over the placed logic.

The core is cut into bands by the macros: each macro column is split at
its macros' top and bottom edges, and each channel between columns (and
at the core's edges) is one band of its own. Groups go to the bands in
proportion to their logic area, and inside a band to the weighted medians
of its logic. Groups are then added where they bring the most cells within
the planned reach, until every logic cell is within it, or the spares
would pass their area limit.
"""

import argparse
import math
import sys


def read_table(path, columns):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != columns:
                sys.exit(f"spare_plan: {path}:{number}: {columns} fields expected, not '{line.strip()}'")
            rows.append(fields)
    return rows


# ----------------------------------------------------------------------
# Bands
# ----------------------------------------------------------------------

def merge_spans(spans):
    merged = []
    for low, high in sorted(spans):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def find_bands(core, macros):
    left, bottom, right, top = core
    columns = []
    for x0, y0, x1, y1 in sorted(macros):
        for column in columns:
            if x0 < column["x1"] and x1 > column["x0"]:
                column["x0"] = min(column["x0"], x0)
                column["x1"] = max(column["x1"], x1)
                column["macros"].append((x0, y0, x1, y1))
                break
        else:
            columns.append({"x0": x0, "x1": x1, "macros": [(x0, y0, x1, y1)]})
    columns.sort(key=lambda column: column["x0"])

    bands = []
    edge = left
    for index, column in enumerate(columns):
        if column["x0"] > edge:
            bands.append((f"channel {index}", edge, bottom, column["x0"], top))
        # Slabs between the macros' edges, less the macros in them; a free
        # piece of the same width as the one below joins it
        edges = sorted({bottom, top} | {y for _, y0, _, y1 in column["macros"] for y in (y0, y1)
                                        if bottom < y < top})
        pieces = []
        for low, high in zip(edges[:-1], edges[1:]):
            taken = merge_spans([(x0, x1) for x0, y0, x1, y1 in column["macros"] if y0 < high and y1 > low])
            start = column["x0"]
            for x0, x1 in taken + [[column["x1"], column["x1"]]]:
                if x0 > start:
                    for piece in pieces:
                        if piece[0] == start and piece[2] == x0 and piece[3] == low:
                            piece[3] = high
                            break
                    else:
                        pieces.append([start, low, x0, high])
                start = max(start, x1)
        for slot, (x0, y0, x1, y1) in enumerate(sorted(pieces, key=lambda piece: (piece[1], piece[0]))):
            bands.append((f"column {index + 1} band {slot}", x0, y0, x1, y1))
        edge = column["x1"]
    if right > edge:
        bands.append((f"channel {len(columns)}", edge, bottom, right, top))
    return bands


def band_of(bands, x, y):
    """The band that holds a point, or the nearest, for cells that global
    placement left over a macro's halo."""
    def gap(band):
        _, x0, y0, x1, y1 = band
        return max(x0 - x, 0.0, x - x1) + max(y0 - y, 0.0, y - y1)
    return min(range(len(bands)), key=lambda index: (gap(bands[index]), index))


# ----------------------------------------------------------------------
# Groups inside a band
# ----------------------------------------------------------------------

def weighted_median(pairs):
    pairs.sort()
    half = sum(weight for _, weight in pairs) / 2.0
    total = 0.0
    for value, weight in pairs:
        total += weight
        if total >= half:
            return value
    return pairs[-1][0]


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def place_groups(cells, count):
    """Weighted k-medians, started from the farthest-point choice."""
    if count <= 0 or not cells:
        return []
    first = max(cells, key=lambda cell: (cell[2], -cell[0], -cell[1]))
    centres = [(first[0], first[1])]
    nearest = [distance((x, y), centres[0]) for x, y, _ in cells]
    while len(centres) < count:
        index = max(range(len(cells)), key=lambda i: (nearest[i], -i))
        centres.append((cells[index][0], cells[index][1]))
        nearest = [min(old, distance((x, y), centres[-1])) for old, (x, y, _) in zip(nearest, cells)]

    for _ in range(12):
        members = [[] for _ in centres]
        for x, y, area in cells:
            best = min(range(len(centres)), key=lambda i: (distance((x, y), centres[i]), i))
            members[best].append((x, y, area))
        moved = []
        for centre, group in zip(centres, members):
            if not group:
                moved.append(centre)
                continue
            moved.append((weighted_median([(x, area) for x, _, area in group]),
                          weighted_median([(y, area) for _, y, area in group])))
        if moved == centres:
            break
        centres = moved
    return centres


def tile_groups(band, reach):
    """The fewest groups on a regular grid that bring every point of a band
    within the reach: nx by ny cells of the band, each within the reach of
    its centre, so W / 2nx + H / 2ny <= reach."""
    _, x0, y0, x1, y1 = band
    width, height = x1 - x0, y1 - y0
    best = None
    for across in range(1, 200):
        room = reach - width / (2.0 * across)
        if room <= 0:
            continue
        down = max(1, math.ceil(height / (2.0 * room)))
        if best is None or across * down < best[0] * best[1]:
            best = (across, down)
        if across * 1 >= (best[0] * best[1]):
            break
    across, down = best
    return [(x0 + (i + 0.5) * width / across, y0 + (j + 0.5) * height / down)
            for j in range(down) for i in range(across)]


def band_points(band, step):
    """Points of a band on a grid, for the cells that later stages may add."""
    _, x0, y0, x1, y1 = band
    points = []
    x = x0 + step / 2.0
    while x < x1:
        y = y0 + step / 2.0
        while y < y1:
            points.append((x, y))
            y += step
        x += step
    return points


# ----------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------

def apportion(total, weights):
    """Largest remainders."""
    whole = sum(weights)
    shares = [total * weight / whole for weight in weights]
    counts = [int(share) for share in shares]
    order = sorted(range(len(weights)), key=lambda i: (-(shares[i] - int(shares[i])), i))
    for index in order[:total - sum(counts)]:
        counts[index] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True, help="logic cells: name x y area (um, um2)")
    parser.add_argument("--macros", required=True, help="macros with halo: x0 y0 x1 y1 (um)")
    parser.add_argument("--core", required=True, nargs=4, type=float)
    parser.add_argument("--groups", required=True, type=int, help="groups from the area share")
    parser.add_argument("--max-groups", required=True, type=int, help="groups at the area limit")
    parser.add_argument("--reach", required=True, type=float, help="um")
    parser.add_argument("--plan-reach", type=float, help="um, the reach less an allowance for later moves")
    parser.add_argument("--out", required=True)
    parser.add_argument("--bands", required=True, help="band rectangles: name x0 y0 x1 y1 (um)")
    args = parser.parse_args()

    cells = [(float(x), float(y), float(area)) for _, x, y, area in read_table(args.cells, 4)]
    macros = [tuple(map(float, row)) for row in read_table(args.macros, 4)]
    if not cells or not macros:
        sys.exit("spare_plan: no logic cells or no macros were read")
    bands = find_bands(args.core, macros)
    if args.plan_reach is None:
        args.plan_reach = args.reach

    members = [[] for _ in bands]
    for x, y, area in cells:
        members[band_of(bands, x, y)].append((x, y, area))
    areas = [sum(area for _, _, area in group) for group in members]
    # Each band gets its share of the groups by logic area, placed at the
    # weighted medians of its logic, or, where the reach needs more, a grid
    # that covers the whole band, since the clock tree and the repairs
    # later put cells where there were none. Cells that global placement
    # left over a macro's halo count at the band's edge.
    for index, group in enumerate(members):
        _, x0, y0, x1, y1 = bands[index]
        members[index] = [(min(max(x, x0), x1), min(max(y, y0), y1), area) for x, y, area in group]
    shares = apportion(args.groups, areas)
    centres = []
    for band, group, share in zip(bands, members, shares):
        if not group:
            centres.append([])
            continue
        grid = tile_groups(band, args.plan_reach)
        centres.append(grid if len(grid) >= share else place_groups(group, share))

    # Then groups go where they bring the most points of the logic bands
    # within the planned reach, until none is left beyond it
    points = [(x, y, index) for index, (band, group) in enumerate(zip(bands, members)) if group
              for x, y in band_points(band, 6.0)]
    points += [(x, y, index) for index, group in enumerate(members) for x, y, _ in group]
    flat = [centre for band in centres for centre in band]
    far = [point for point in points if min(distance(point[:2], centre) for centre in flat) > args.plan_reach]
    while far:
        if sum(len(band) for band in centres) >= args.max_groups:
            sys.exit(f"spare_plan: {sum(len(band) for band in centres)} groups leave {len(far)} points "
                     f"beyond {args.plan_reach:.0f} um, and no more fit in the area limit")
        step = max(1, len(far) // 400)
        best = max(far[::step], key=lambda candidate: (
            sum(1 for point in far if distance(point[:2], candidate[:2]) <= args.plan_reach),
            -candidate[0], -candidate[1]))
        centres[best[2]].append(best[:2])
        far = [point for point in far if distance(point[:2], best[:2]) > args.plan_reach]

    counts = [len(band) for band in centres]
    flat = [centre for band in centres for centre in band]
    worst = max(min(distance((x, y), centre) for centre in flat) for x, y, _ in points)

    with open(args.bands, "w") as out:
        out.write("# band x0_um y0_um x1_um y1_um\n")
        for name, x0, y0, x1, y1 in bands:
            out.write(f"{name}\t{x0:.2f}\t{y0:.2f}\t{x1:.2f}\t{y1:.2f}\n")

    with open(args.out, "w") as out:
        out.write("# group band x_um y_um\n")
        number = 0
        for (name, *_), band in zip(bands, centres):
            for x, y in band:
                out.write(f"{number:02d}\t{name}\t{x:.2f}\t{y:.2f}\n")
                number += 1

    print("spare plan: band                 logic um2  share  by area  groups")
    whole = sum(areas)
    for (name, *_), area, share, count in zip(bands, areas, shares, counts):
        print(f"spare plan: {name:20s} {area:10.0f} {100.0 * area / whole:5.1f}%  {share:7d}  {count:6d}")
    print(f"spare plan: {sum(counts)} groups, largest distance from a point of a logic band {worst:.1f} um "
          f"(planned within {args.plan_reach:.0f} um for a reach of {args.reach:.0f} um)")


if __name__ == "__main__":
    main()
