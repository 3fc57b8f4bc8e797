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
    macro = {"pins": {}, "obs": 0}
    pin = None
    layer = None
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
            elif words[0] in ("RECT", "POLYGON"):
                macro["obs"] += 1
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="LEF of the macro that is replaced")
    parser.add_argument("candidate", help="LEF of the drop-in")
    parser.add_argument("--macro", default="ccu")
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
