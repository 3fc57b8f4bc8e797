#!/usr/bin/env python3
"""Compares the abstract of a drop-in macro with the one it replaces: size, every pin and the supply pins."""

import argparse
import re
import sys


class LefError(Exception):
    pass


def read_macro(path, name):
    lines = [line.split("#")[0].strip() for line in open(path)]
    start = [i for i, line in enumerate(lines) if line.split()[:2] == ["MACRO", name]]
    if len(start) != 1:
        raise LefError(f"{path} has {len(start)} macros named {name}")
    macro = {"pins": {}, "obs": 0, "outline": None}
    pin = None
    layer = None
    obs_layer = None
    in_port = in_obs = False
    for line in lines[start[0] + 1:]:
        words = line.rstrip(";").split()
        if not words:
            continue
        if words[:2] == ["END", name]:
            return macro
        if in_obs:
            if words == ["END"]:
                in_obs = False
            elif words[0] == "LAYER":
                obs_layer = words[1]
            elif words[0] in ("RECT", "POLYGON"):
                macro["obs"] += 1
                if obs_layer == "M1" and words[0] == "POLYGON" and macro["outline"] is None:
                    values = [float(value) for value in words[1:]]
                    macro["outline"] = list(zip(values[0::2], values[1::2]))
            continue
        if pin is None:
            if words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"direction": None, "use": None, "shapes": []}
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] in ("FOREIGN", "CLASS", "SIZE", "ORIGIN", "SYMMETRY", "SITE"):
                macro[words[0].lower()] = " ".join(words[1:])
            continue
        entry = macro["pins"][pin]
        if words[:2] == ["END", pin]:
            pin = None
        elif words[0] == "PORT":
            in_port = True
        elif in_port and words == ["END"]:
            in_port = False
        elif words[0] == "DIRECTION":
            entry["direction"] = words[1]
        elif words[0] == "USE":
            entry["use"] = words[1]
        elif in_port and words[0] == "LAYER":
            layer = words[1]
        elif in_port and words[0] in ("RECT", "POLYGON"):
            points = tuple(round(float(value), 4) for value in words[1:] if re.match(r"^-?[\d.]+$", value))
            entry["shapes"].append((layer, words[0], points))
    raise LefError(f"{path}: macro {name} has no end")


def size_of(macro):
    match = re.match(r"^([\d.]+) BY ([\d.]+)$", macro.get("size") or "")
    if not match:
        raise LefError(f"SIZE {macro.get('size')} is not read")
    return float(match.group(1)), float(match.group(2))


def notch_of(macro, path):
    """The box and the notch's inner corner of the L that the M1 obstruction draws."""
    points = macro["outline"]
    if not points:
        raise LefError(f"{path} has no M1 obstruction polygon to give the outline")
    width = max(x for x, _ in points)
    height = max(y for _, y in points)
    inner = [(x, y) for x, y in points if 0 < x < width and 0 < y < height]
    if min(x for x, _ in points) != 0 or min(y for _, y in points) != 0 or len(points) != 6 or len(inner) != 1:
        raise LefError(f"{path}: the M1 obstruction is not an L from the origin")
    return width, height, inner[0]


def pin_edge(box, width, height, notch):
    """The edge of the L that a pin shape touches."""
    x0, y0, x1, y1 = box
    notch_x, notch_y = notch
    edges = {
        "west": x0,
        "south": y0,
        "east": width - x1 if y1 <= notch_y + 1e-6 else float("inf"),
        "north": height - y1 if x1 <= notch_x + 1e-6 else float("inf"),
        "notch west": notch_x - x1 if y0 >= notch_y - 1e-6 else float("inf"),
        "notch south": notch_y - y1 if x0 >= notch_x - 1e-6 else float("inf"),
    }
    edge = min(edges, key=lambda name: abs(edges[name]))
    along = (y0 + y1) / 2 if edge in ("west", "east", "notch west") else (x0 + x1) / 2
    return edge, along


def pin_order(macro, path):
    width, height, notch = notch_of(macro, path)
    edges = {}
    for pin, entry in macro["pins"].items():
        if entry["use"] in ("POWER", "GROUND"):
            continue
        boxes = [shape[2] for shape in entry["shapes"] if shape[1] == "RECT" and len(shape[2]) == 4]
        if len(boxes) != 1:
            raise LefError(f"{path}: pin {pin} has {len(boxes)} rectangles, not one")
        edge, along = pin_edge(boxes[0], width, height, notch)
        edges.setdefault(edge, []).append((along, pin))
    return {edge: [pin for _, pin in sorted(pins)] for edge, pins in edges.items()}


def straps(entry):
    """Layer, widths, pitches and the first offset of a supply pin's straps, upright or across."""
    layers = {shape[0] for shape in entry["shapes"]}
    boxes = [shape[2] for shape in entry["shapes"] if shape[1] == "RECT" and len(shape[2]) == 4]
    if len(layers) != 1 or len(boxes) != len(entry["shapes"]) or not boxes:
        raise LefError("a supply pin is not a set of rectangles on one layer")
    upright = all(b[3] - b[1] > b[2] - b[0] for b in boxes)
    starts = sorted(b[0] if upright else b[1] for b in boxes)
    widths = {round((b[2] - b[0]) if upright else (b[3] - b[1]), 4) for b in boxes}
    pitches = {round(later - earlier, 4) for earlier, later in zip(starts, starts[1:])}
    return {"layer": layers.pop(), "direction": "upright" if upright else "across", "widths": sorted(widths),
            "pitches": sorted(pitches), "offset": starts[0], "count": len(boxes)}


def compare_derivative(old, new, args):
    """A derivative on its own box: the same pins on the same edges in the same order, the same supply
    straps by layer, width, pitch and offset, and a box within the limit with a notch of a quarter."""
    differences = []
    width, height = size_of(new)
    outline_width, outline_height, (notch_x, notch_y) = notch_of(new, args.candidate)
    notch_share = (outline_width - notch_x) * (outline_height - notch_y) / (outline_width * outline_height)
    if width * height > args.max_box:
        differences.append(f"SIZE {width} BY {height} is {width * height:.1f} um2, over {args.max_box} um2")
    if abs(width - outline_width) > 1e-3 or abs(height - outline_height) > 1e-3:
        differences.append(f"SIZE {width} BY {height} is not the box of the outline, "
                           f"{outline_width} by {outline_height}")
    if abs(notch_share - 0.25) > 0.01:
        differences.append(f"the notch is {100 * notch_share:.1f} % of the box, not a quarter")
    for pin in sorted(set(old["pins"]) | set(new["pins"])):
        if pin not in new["pins"]:
            differences.append(f"pin {pin} is missing")
            continue
        if pin not in old["pins"]:
            differences.append(f"pin {pin} is new")
            continue
        before, after = old["pins"][pin], new["pins"][pin]
        for key in ("direction", "use"):
            if before[key] != after[key]:
                differences.append(f"pin {pin}: {key.upper()} {before[key]} became {after[key]}")
        if before["use"] in ("POWER", "GROUND"):
            continue
        layers_before = sorted({shape[0] for shape in before["shapes"]})
        layers_after = sorted({shape[0] for shape in after["shapes"]})
        if layers_before != layers_after:
            differences.append(f"pin {pin}: layers {layers_before} became {layers_after}")
    order_before = pin_order(old, args.reference)
    order_after = pin_order(new, args.candidate)
    for edge in sorted(set(order_before) | set(order_after)):
        before, after = order_before.get(edge, []), order_after.get(edge, [])
        if before != after:
            first = next((i for i, (a, b) in enumerate(zip(before, after)) if a != b), min(len(before), len(after)))
            differences.append(f"pin order on the {edge} edge differs from position {first}: "
                               f"{before[first:first + 2]} became {after[first:first + 2]}")
    supply_text = []
    for pin in sorted(p for p, entry in old["pins"].items() if entry["use"] in ("POWER", "GROUND")):
        if pin not in new["pins"]:
            continue
        before, after = straps(old["pins"][pin]), straps(new["pins"][pin])
        for key in ("layer", "direction", "widths", "pitches", "offset"):
            if before[key] != after[key]:
                differences.append(f"pin {pin}: straps' {key} {before[key]} became {after[key]}")
        supply_text.append(f"{pin} {after['count']} straps on {after['layer']} (reference {before['count']}), "
                           f"width {after['widths']}, pitch {after['pitches']}, first at {after['offset']}")
    print(f"lef: derivative SIZE {width} BY {height} ({width * height:.1f} um2, at most {args.max_box}), "
          f"notch {width - notch_x:.3f} x {height - notch_y:.3f} um ({100 * notch_share:.1f} % of the box)")
    print("lef: pin edges " + ", ".join(f"{edge} {len(pins)}" for edge, pins in sorted(order_after.items())))
    print("lef: supply " + "; ".join(supply_text))
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="LEF of the macro that is replaced")
    parser.add_argument("candidate", help="LEF of the drop-in")
    parser.add_argument("--macro", default="ccu")
    parser.add_argument("--derivative", action="store_true",
                        help="the candidate has a box of its own: compare pin edges and order and supply straps")
    parser.add_argument("--max-box", type=float, default=38350.0, help="largest box of a derivative, in um2")
    args = parser.parse_args()

    try:
        old = read_macro(args.reference, args.macro)
        new = read_macro(args.candidate, args.macro)
    except (LefError, OSError) as error:
        print(f"FAIL lef: {error}")
        return 1
    if not old["pins"]:
        print(f"FAIL lef: {args.reference} gives {args.macro} no pins")
        return 1

    if args.derivative:
        try:
            differences = compare_derivative(old, new, args)
        except LefError as error:
            print(f"FAIL lef: {error}")
            return 1
        for text in differences[:40]:
            print(f"FAIL lef: {text}")
        if differences:
            print(f"lef: {len(differences)} differences between {args.reference} and {args.candidate}")
            return 1
        print(f"lef: {args.candidate} has the pins, pin order and supply straps of {args.reference} on its own box")
        return 0

    differences = []
    for key in ("foreign", "class", "size", "origin", "symmetry", "site"):
        if old.get(key) != new.get(key):
            differences.append(f"{key.upper()} {old.get(key)} became {new.get(key)}")
    for pin in sorted(set(old["pins"]) | set(new["pins"])):
        if pin not in new["pins"]:
            differences.append(f"pin {pin} is missing")
            continue
        if pin not in old["pins"]:
            differences.append(f"pin {pin} is new")
            continue
        before, after = old["pins"][pin], new["pins"][pin]
        for key in ("direction", "use"):
            if before[key] != after[key]:
                differences.append(f"pin {pin}: {key.upper()} {before[key]} became {after[key]}")
        if sorted(before["shapes"]) != sorted(after["shapes"]):
            lost = sorted(set(before["shapes"]) - set(after["shapes"]))
            gained = sorted(set(after["shapes"]) - set(before["shapes"]))
            differences.append(f"pin {pin}: shapes differ, {len(lost)} lost such as {lost[:1]}, "
                               f"{len(gained)} gained such as {gained[:1]}")

    supply = {pin: entry for pin, entry in old["pins"].items() if entry["use"] in ("POWER", "GROUND")}
    signal_shapes = sum(len(entry["shapes"]) for pin, entry in old["pins"].items() if pin not in supply)
    supply_text = ", ".join(f"{pin} ({len(entry['shapes'])} shapes)" for pin, entry in sorted(supply.items()))
    print(f"lef: {args.macro} SIZE {old.get('size')}, {len(old['pins'])} pins, {signal_shapes} signal pin shapes, "
          f"supply pins {supply_text}")
    print(f"lef: obstruction shapes {old['obs']} in the reference and {new['obs']} in the drop-in, not compared")
    for text in differences[:40]:
        print(f"FAIL lef: {text}")
    if differences:
        print(f"lef: {len(differences)} differences between {args.reference} and {args.candidate}")
        return 1
    print(f"lef: {args.candidate} has the size, pins and supply pins of {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
