#!/usr/bin/env python3
"""Utilization of the L-shaped core, cell density per quadrant and the SLVT share of a final layout."""

import argparse
import glob
import hashlib
import os
import re
import sys

FILLER = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")


class MeasureError(Exception):
    pass


def read_setting(path, name):
    match = re.search(rf"^set {name} (\S+)", open(path).read(), re.M)
    if not match:
        raise MeasureError(f"{path} sets no {name}")
    return match.group(1)


def read_sizes(paths):
    sizes = {}
    name = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_layout(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not (units and die and section):
        raise MeasureError(f"{path} lacks units, a die area or components")
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    rows = [(int(x) / scale, int(y) / scale, (int(x) + int(count) * int(step)) / scale)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+",
                                                text, re.M)]
    components = []
    for statement in section.group(2).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", statement)
        if not match:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if not place:
            raise MeasureError(f"{path}: component {match.group(1)} is not placed")
        components.append((match.group(1), match.group(2), int(place.group(1)) / scale, int(place.group(2)) / scale,
                           place.group(3)))
    if len(components) != int(section.group(1)):
        raise MeasureError(f"{path}: read {len(components)} components of {section.group(1)}")
    return points, rows, components


def polygon_area(points):
    area = 0.0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        area += x0 * y1 - x1 * y0
    return abs(area) / 2


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", default="build/backend/ccu_final.def", help="final layout (DEF)")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    parser.add_argument("--slvt-limit", type=float, default=35.0, help="most SLVT cells, in percent of all cells")
    args = parser.parse_args()

    try:
        if not os.path.isfile(args.layout):
            raise MeasureError(f"no layout {args.layout}")
        digest = hashlib.sha256(open(args.layout, "rb").read()).hexdigest()[:16]
        print(f"layout: {args.layout} (sha256 {digest})")
        margin = float(read_setting(args.settings, "die_margin"))
        lefs = glob.glob(os.path.join(args.lef_dir, "asap7sc7p5t_28_*_1x_*.lef")) + \
            glob.glob(os.path.join(args.lef_dir, "fakeram_*.lef"))
        if not lefs:
            raise MeasureError(f"no cell LEF in {args.lef_dir}")
        sizes = read_sizes(lefs)
        die, rows, components = read_layout(args.layout)
        missing = sorted({master for _, master, *_ in components if master not in sizes})
        if missing:
            raise MeasureError(f"no LEF size for {', '.join(missing[:5])}")
    except (MeasureError, OSError) as error:
        print(f"FAIL measure: {error}")
        return 1

    # core
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    width, height = max(xs), max(ys)
    inner = [(x, y) for x, y in die if 0 < x < width and 0 < y < height]
    if len(die) != 6 or len(inner) != 1:
        print(f"FAIL measure: the die is not an L with one inner corner: {die}")
        return 1
    notch_x, notch_y = inner[0]
    core = [(margin, margin), (width - margin, margin), (width - margin, notch_y - margin),
            (notch_x - margin, notch_y - margin), (notch_x - margin, height - margin), (margin, height - margin)]
    core_area = polygon_area(core)

    def box(master, x, y, orient):
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        return (x, y, x + w, y + h)

    macros = []
    cell_area = tap_area = filler_area = 0.0
    cells = slvt_cells = 0
    slvt_area = 0.0
    placed = []
    for name, master, x, y, orient in components:
        area = sizes[master][0] * sizes[master][1]
        if master.startswith("fakeram"):
            macros.append(box(master, x, y, orient))
        elif FILLER.match(master):
            filler_area += area
        elif TAP.match(master):
            tap_area += area
        else:
            cells += 1
            cell_area += area
            placed.append(box(master, x, y, orient))
            if master.endswith("_SL"):
                slvt_cells += 1
                slvt_area += area
    macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in macros)

    print(f"core: L of {core_area:.1f} um2 inside a die box of {width:.3f} x {height:.3f} um, "
          f"notch corner at ({notch_x:.3f}, {notch_y:.3f})")
    print(f"cells: {cells} of {cell_area:.1f} um2, taps {tap_area:.1f} um2, macros {macro_area:.1f} um2, "
          f"fillers {filler_area:.1f} um2")
    print(f"utilization: {100 * (cell_area + tap_area + macro_area) / core_area:.2f} % of the core with taps and "
          f"macros, {100 * cell_area / (core_area - macro_area):.2f} % of the free core by cells alone")

    # quadrants
    row_height = float(read_setting(args.settings, "row_height"))
    quadrants = {
        "northwest": (0.0, height / 2, width / 2, height),
        "southwest": (0.0, 0.0, width / 2, height / 2),
        "southeast": (width / 2, 0.0, width, height / 2),
    }
    for region, area_box in quadrants.items():
        free = 0.0
        for x, y, x_end in rows:
            row = (x, y, x_end, y + row_height)
            if overlap(row, area_box):
                free += overlap(row, area_box) - sum(overlap(row, m) for m in macros)
        used = sum(overlap(b, area_box) for b in placed)
        print(f"density {region}: {100 * used / free:.1f} % of {free:.1f} um2 of rows" if free else
              f"density {region}: no rows")

    share = 100.0 * slvt_cells / cells if cells else 0.0
    print(f"slvt: {slvt_cells} of {cells} cells, {share:.1f} %, and {100 * slvt_area / cell_area:.1f} % of cell area")
    if share > args.slvt_limit:
        print(f"FAIL slvt: {share:.1f} % of cells are SLVT, over {args.slvt_limit:.0f} %")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
