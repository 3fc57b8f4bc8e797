#!/usr/bin/env python3
"""Which windows of the die a sampled DRC run checked, and which windows of the L no run has checked.

locate FOLDER: reads each windowN.gds that a DRC run clipped out, or where that is gone the markers of
its windowN.lyrdb, and prints, as JSON, the cell of the die's 19 by 25 grid that it holds. cover FILE...: reads those JSON files and prints the covered and
the missing windows of the L."""

import json
import os
import re
import sys
from collections import Counter

# The sign-off deck splits the die's bounding box into this grid. A window is the cell that meets the
# most shapes of its clip, each shape counted where its box, grown by the clip's 0.6 um margin, meets it.
DIE = (184.032, 245.16)
GRID = (19, 25)
NOTCH = (92.016, 122.58)
MARGIN = 0.6
BOUNDARY_LAYER = (235, 0)


def cell_size():
    return DIE[0] / GRID[0], DIE[1] / GRID[1]


def locate(path):
    import klayout.db as db
    width, height = cell_size()
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cells()
    if len(top) != 1:
        raise ValueError(f"{path}: {len(top)} top cells")
    votes = Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY_LAYER:
            continue
        shapes = top[0].begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans()).to_dtype(layout.dbu)
            first_column = max(0, int((box.left - MARGIN) // width))
            last_column = min(GRID[0] - 1, int((box.right + MARGIN) // width))
            first_row = max(0, int((box.bottom - MARGIN) // height))
            last_row = min(GRID[1] - 1, int((box.top + MARGIN) // height))
            for column in range(first_column, last_column + 1):
                for row in range(first_row, last_row + 1):
                    votes[(column, row)] += 1
            shapes.next()
    if not votes:
        raise ValueError(f"{path}: no shapes")
    (best, _), = votes.most_common(1)
    return list(best)


def locate_markers(path):
    """The cell that holds most of the window's markers, or None for a window without markers."""
    width, height = cell_size()
    votes = Counter()
    text = open(path).read()
    for match in re.finditer(r"<value>(?:polygon|box|edge|edge-pair): \(([^)]*)\)", text):
        points = [tuple(float(value) for value in point.split(",")) for point in re.split(r"[;/]", match.group(1))
                  if "," in point]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        votes[(int(x // width), int(y // height))] += 1
    if not votes:
        return None
    (best, _), = votes.most_common(1)
    return list(best)


def in_l(column, row):
    width, height = cell_size()
    return not (column * width >= NOTCH[0] and row * height >= NOTCH[1])


def main():
    if len(sys.argv) < 3 or sys.argv[1] not in {"locate", "cover"}:
        print(__doc__)
        return 2
    if sys.argv[1] == "locate":
        folder = sys.argv[2]
        names = sorted({name.rsplit(".", 1)[0] for name in os.listdir(folder) if re.fullmatch(r"window\d+\.(gds|lyrdb)", name)},
                       key=lambda name: int(re.findall(r"\d+", name)[0]))
        if not names:
            raise ValueError(f"{folder}: no window GDS or marker file")
        cells = {}
        for name in names:
            gds = os.path.join(folder, name + ".gds")
            cell = locate(gds) if os.path.exists(gds) else locate_markers(os.path.join(folder, name + ".lyrdb"))
            if cell is None:
                print(f"drc windows: {name} has no GDS and no marker, and is not counted", file=sys.stderr)
            else:
                cells[name] = cell
        seen = Counter(tuple(cell) for cell in cells.values())
        for cell, count in seen.items():
            if count > 1:
                print(f"drc windows: {count} windows located in {cell}, which counts once", file=sys.stderr)
        print(json.dumps(cells))
        return 0
    covered = Counter()
    for path in sys.argv[2:]:
        for cell in json.load(open(path)).values():
            covered[tuple(cell)] += 1
    windows = {(column, row) for column in range(GRID[0]) for row in range(GRID[1]) if in_l(column, row)}
    missing = sorted(windows - set(covered))
    print(f"windows of the L: {len(windows)}, checked: {len(windows & set(covered))}, "
          f"outside the L: {len(set(covered) - windows)}, never checked: {len(missing)}")
    print("never checked (column, row):", " ".join(f"{column},{row}" for column, row in missing))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"drc windows: {error}")
        sys.exit(1)
