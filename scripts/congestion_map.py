#!/usr/bin/env python3
"""Estimates routing demand against track capacity by region from the global route's guides, and draws it."""

import argparse
import os
import re
import struct
import sys
import zlib
from collections import defaultdict

TECH_LEF = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef", "asap7_tech_1x_201209.lef")
MACRO_LAYERS = {"M1", "M2", "M3", "M4"}
TILE = 5.0


def read_layers(path, names):
    text = open(path).read()
    layers = {}
    for name in names:
        block = re.search(rf"^LAYER {name}\s*$(.*?)^END {name}\s*$", text, re.M | re.S)
        if not block:
            raise ValueError(f"{path} has no layer {name}")
        direction = re.search(r"DIRECTION (\w+)", block.group(1))
        pitch = re.search(r"^\s*PITCH ([\d.]+)", block.group(1), re.M)
        if not direction or not pitch:
            raise ValueError(f"layer {name} has no direction or pitch")
        layers[name] = (direction.group(1), float(pitch.group(1)))
    return layers


def read_def(path):
    text = open(path).read()
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = re.search(r"^DIEAREA (.*?);", text, re.M).group(1)
    points = [(int(x) / dbu, int(y) / dbu) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]
    width = max(x for x, _ in points)
    height = max(y for _, y in points)
    if len(points) == 6:
        notch = sorted(points)[-3]
    else:
        raise ValueError(f"{path}: the die is not an L")
    macros = []
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (fakeram_\w+) \+ (?:FIXED|FIRM|PLACED) \( (\d+) (\d+) \) (\w+)", text, re.M):
        size = {"fakeram_256x64": (16.72, 42.0), "fakeram_256x128": (16.72, 84.0)}[master]
        x0, y0 = int(x) / dbu, int(y) / dbu
        macros.append((x0, y0, x0 + size[0], y0 + size[1]))
    if len(macros) != 6:
        raise ValueError(f"{path}: {len(macros)} SRAMs found, not 6")
    return dbu, width, height, macros


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(v for rgb in row for v in rgb) for row in pixels)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def colour(usage):
    # blue below 30 %, through green and yellow to red at 80 % and over
    level = min(max((usage - 0.3) / 0.5, 0.0), 1.0)
    if level < 0.5:
        return (0, int(255 * 2 * level), int(255 * (1 - 2 * level)))
    return (int(255 * 2 * (level - 0.5)) if level < 1 else 255, int(255 * (2 - 2 * level)), 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--adjustment", type=float, required=True, help="the global route's layer adjustment")
    parser.add_argument("--picture", help="PNG of the estimated usage, the worst layer of each tile")
    args = parser.parse_args()

    try:
        layer_names = ["M2", "M3", "M4", "M5", "M6", "M7"]
        layers = read_layers(TECH_LEF, layer_names)
        dbu, width, height, macros = read_def(args.def_file)
        notch_x, notch_y = width / 2, height / 2
        columns, rows = int(width // TILE) + 1, int(height // TILE) + 1

        # Each guide longer than one gcell along its layer is a wire that takes
        # one track over its length. Single-gcell guides are pin access and vias,
        # and are left out.
        demand = defaultdict(float)
        guides = 0
        gcell = None
        for line in open(args.guides):
            parts = line.split()
            if len(parts) != 5 or parts[4] not in layers:
                continue
            x0, y0, x1, y1 = (int(v) / dbu for v in parts[:4])
            side = min(x1 - x0, y1 - y0)
            gcell = side if gcell is None else min(gcell, side)
            guides += 1
            horizontal = layers[parts[4]][0] == "HORIZONTAL"
            along = (x1 - x0) if horizontal else (y1 - y0)
            across = (y1 - y0) if horizontal else (x1 - x0)
            if along <= across * 1.01:
                continue
            middle = (y0 + y1) / 2 if horizontal else (x0 + x1) / 2
            start, end = (x0, x1) if horizontal else (y0, y1)
            position = start
            while position < end - 1e-9:
                tile_start = (position // TILE) * TILE
                step_end = min(end, tile_start + TILE)
                if horizontal:
                    key = (int(position // TILE), int(middle // TILE))
                else:
                    key = (int(middle // TILE), int(position // TILE))
                demand[(parts[4], key)] += step_end - position
                position = step_end
        if guides == 0:
            raise ValueError(f"{args.guides} holds no guide on M2 to M7")

        # capacity in um of track: the tile's area over the pitch, less the
        # adjustment, less the SRAMs on the layers they block, outside the notch
        capacity = {}
        for column in range(columns):
            for row in range(rows):
                box = (column * TILE, row * TILE, min((column + 1) * TILE, width), min((row + 1) * TILE, height))
                area = overlap(box, (0, 0, width, height)) - overlap(box, (notch_x, notch_y, width, height))
                for name, (_, pitch) in layers.items():
                    free = area
                    if name in MACRO_LAYERS:
                        free -= sum(overlap(box, m) for m in macros)
                    capacity[(name, (column, row))] = max(free, 0.0) / pitch * (1 - args.adjustment)

        regions = {
            "northwest": (0, notch_y, notch_x, height),
            "southwest": (0, 0, notch_x, notch_y),
            "southeast": (notch_x, 0, width, notch_y),
        }
        print(f"congestion: {guides} guides on M2 to M7, gcell {gcell:.3f} um, tiles of {TILE} um, "
              f"capacity after a layer adjustment of {args.adjustment}")
        print("congestion: estimated from the guides' wire lengths, without the supply grid's tracks")
        for region, box in regions.items():
            figures = []
            worst = (0.0, None, None)
            for name in layer_names:
                used = total = 0.0
                for (layer, key), value in capacity.items():
                    if layer != name:
                        continue
                    centre = ((key[0] + 0.5) * TILE, (key[1] + 0.5) * TILE)
                    if not (box[0] <= centre[0] < box[2] and box[1] <= centre[1] < box[3]):
                        continue
                    total += value
                    used += demand.get((layer, key), 0.0)
                    if value > 0 and demand.get((layer, key), 0.0) / value > worst[0]:
                        worst = (demand[(layer, key)] / value, name, centre)
                figures.append(f"{name} {100 * used / total:.0f} %" if total else f"{name} -")
            where = f"{worst[1]} at ({worst[2][0]:.0f}, {worst[2][1]:.0f}) um" if worst[1] else "none"
            print(f"congestion: {region:9s} {', '.join(figures)}; fullest tile {100 * worst[0]:.0f} % on {where}")

        if args.picture:
            scale = 3
            pixels = []
            for y in range(rows * scale - 1, -1, -1):
                row = []
                for x in range(columns * scale):
                    key = (x // scale, y // scale)
                    centre = ((key[0] + 0.5) * TILE, (key[1] + 0.5) * TILE)
                    if centre[0] >= notch_x and centre[1] >= notch_y:
                        row.append((255, 255, 255))
                        continue
                    usage = max((demand.get((n, key), 0.0) / capacity[(n, key)]
                                 for n in layer_names if capacity[(n, key)] > 0), default=0.0)
                    rgb = colour(usage)
                    if any(m[0] <= centre[0] < m[2] and m[1] <= centre[1] < m[3] for m in macros):
                        rgb = tuple((v + 128) // 2 for v in rgb)
                    row.append(rgb)
                pixels.append(row)
            write_png(args.picture, pixels, columns * scale, rows * scale)
            print(f"congestion: picture {args.picture}, blue 30 % or less to red 80 % or more, SRAMs greyed")
    except (OSError, ValueError, AttributeError, KeyError) as error:
        print(f"FAIL congestion map could not run: {type(error).__name__}: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
