#!/usr/bin/env python3
"""Holds a placed layout of ccu and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import itertools
import os
import re
import sys
from collections import Counter, defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# logic of the spare gate kinds, for used gates that keep some inputs tied low
SPARE_FUNCTIONS = {
    "INV": lambda p: not p["A"],
    "BUF": lambda p: p["A"],
    "NAND2": lambda p: not (p["A"] and p["B"]),
    "NOR2": lambda p: not (p["A"] or p["B"]),
    "AO21": lambda p: (p["A1"] and p["A2"]) or p["B"],
    "AO22": lambda p: (p["A1"] and p["A2"]) or (p["B1"] and p["B2"]),
}


class CheckError(Exception):
    pass


# settings

def read_settings(path):
    """Reads the `set NAME VALUE` commands of the flow's settings, braced values whole."""
    text = open(path).read()
    values = {}
    for match in re.finditer(r"^set (\w+) ", text, re.M):
        start = match.end()
        if text[start] == "{":
            depth = 0
            for end in range(start, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            values[match.group(1)] = text[start + 1:end].strip()
        else:
            values[match.group(1)] = text[start:text.index("\n", start)].strip()
    return values


def word_list(value):
    return re.findall(r"\{[^{}]*\}|\S+", value)


def patterns_of(value):
    return " ".join(word.strip("{}") for word in word_list(value)).split()


def region_table(value):
    words = word_list(value)
    return {words[i]: words[i + 1].strip("{}").split() for i in range(0, len(words), 2)}


# library views

def read_lef_masters(paths):
    masters = {}
    name = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = " ".join(w for w in words[1:] if w != ";")
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = "INPUT"
            elif words[0] == "DIRECTION" and masters[name]["pins"]:
                last = list(masters[name]["pins"])[-1]
                masters[name]["pins"][last] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


# DEF

def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": []}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = float(design["dbu"])
    die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    design["die"] = points

    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, rows, step_x, _ = (int(v) for v in match.groups())
        design["rows"].append((x / scale, y / scale, (x + count * step_x) / scale))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for statement in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        component = {"master": master, "placed": bool(place)}
        if place:
            component.update(status=place.group(1), x=int(place.group(2)) / scale,
                             y=int(place.group(3)) / scale, orient=place.group(4))
        design["components"][unescape(name)] = component

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for statement in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", statement, re.S)
        if not match or "+ SPECIAL" in statement:
            continue
        name, _, rest = match.groups()
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        pin = {"placed": bool(layer and place)}
        if pin["placed"]:
            if place.group(4) != "N":
                raise CheckError(f"pin {name} has orientation {place.group(4)}, which this check does not read")
            px, py = int(place.group(2)), int(place.group(3))
            x0, y0, x1, y1 = (int(v) for v in layer.groups()[1:])
            pin.update(layer=layer.group(1), box=((px + x0) / scale, (py + y0) / scale,
                                                  (px + x1) / scale, (py + y1) / scale))
        design["pins"][unescape(name)] = pin

    for match in re.finditer(r"^\s*-\s+(PLACEMENT|LAYER\s+\S+)(.*?);", text[text.find("BLOCKAGES"):text.find("END BLOCKAGES")], re.M | re.S):
        kind, rest = match.groups()
        rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        if rect:
            box = tuple(int(v) / scale for v in rect.groups())
            design["blockages"].append((kind.split()[-1], "SOFT" in rest, box))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for statement in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, rest = match.groups()
        terms = [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0])]
        routed = re.findall(r"(?:ROUTED|NEW)\s+(M\d+|Pad)", rest)
        design["nets"][unescape(name)] = {"terms": terms, "layers": set(routed)}
    return design


# geometry

def polygon_area(points):
    area = 0.0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        area += x0 * y1 - x1 * y0
    return abs(area) / 2


def inside_polygon(x, y, points):
    inside = False
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            inside = not inside
    return inside


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def close(a, b, tolerance=0.002):
    return abs(a - b) <= tolerance


class Layout:
    def __init__(self, design, masters, settings):
        self.design = design
        self.masters = masters
        self.settings = settings
        self.failures = []
        self.passes = 0

    def record(self, name, problems, figures=""):
        if problems:
            self.failures.append(name)
            print(f"FAIL {name}: {figures}")
            for problem in problems[:10]:
                print(f"     {problem}")
            if len(problems) > 10:
                print(f"     and {len(problems) - 10} more")
        else:
            self.passes += 1
            print(f"PASS {name}: {figures}")

    def box_of(self, name):
        component = self.design["components"][name]
        width, height = self.masters[component["master"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (component["x"], component["y"], component["x"] + width, component["y"] + height)

    def area_of(self, name):
        width, height = self.masters[self.design["components"][name]["master"]]["size"]
        return width * height

    # Filler and decap cells (LEF class CORE SPACER) hold no logic and take every
    # free site of a routed layout, so area figures leave them out. Taps stay in,
    # as on the placed layout.
    def is_spacer(self, component):
        return self.masters[component["master"]]["class"] == "CORE SPACER"


def outline(layout):
    """Finds the L: a bounding box W by H with the notch at the northeast outside the die."""
    settings = layout.settings
    die = layout.design["die"]
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    width, height = max(xs) - min(xs), max(ys) - min(ys)
    fraction = float(settings["notch_fraction"])
    notch = (width * (1 - fraction), height * (1 - fraction), width, height)
    problems = []
    if min(xs) != 0 or min(ys) != 0:
        problems.append("the die does not start at the origin")
    if len(die) == 6:
        kind = "polygon"
        corners = {(round(x, 3), round(y, 3)) for x, y in die}
        wanted = {(0, 0), (round(width, 3), 0), (round(width, 3), round(notch[1], 3)),
                  (round(notch[0], 3), round(notch[1], 3)), (round(notch[0], 3), round(height, 3)),
                  (0, round(height, 3))}
        if corners != wanted:
            problems.append(f"die corners {sorted(corners)} are not an L with its notch at the northeast")
    elif len(die) == 4:
        kind = "rectangle"
        blocked = [b for layer, soft, b in layout.design["blockages"] if layer == "PLACEMENT" and not soft]
        if not any(overlap(b, notch) >= 0.999 * overlap(notch, notch) for b in blocked):
            problems.append("the die is a rectangle and the notch has no placement blockage")
        routed = [b for layer, soft, b in layout.design["blockages"] if layer != "PLACEMENT"]
        if not routed:
            problems.append("the die is a rectangle and the notch has no routing blockage")
    else:
        kind = f"{len(die)} corners"
        problems.append("the die is neither an L nor a rectangle")
    aspect = float(settings["aspect_ratio"])
    if abs(height / width - aspect) > 0.01 * aspect:
        problems.append(f"height over width is {height / width:.4f}, not {aspect}")
    for x, y, x_end in layout.design["rows"]:
        if overlap((x, y, x_end, y + float(settings["row_height"])), notch) > 0:
            problems.append(f"a row at ({x:.3f}, {y:.3f}) reaches into the notch")
            break
    layout.record("outline", problems, f"{kind} die, box {width:.3f} x {height:.3f} um, "
                  f"notch {notch[2] - notch[0]:.3f} x {notch[3] - notch[1]:.3f} um at the northeast")
    return width, height, notch


def core_polygon(width, height, notch, margin):
    return [(margin, margin), (width - margin, margin), (width - margin, notch[1] - margin),
            (notch[0] - margin, notch[1] - margin), (notch[0] - margin, height - margin),
            (margin, height - margin)]


def utilization(layout, core, floorplan_cells):
    settings = layout.settings
    core_area = polygon_area(core)
    macro_area = sum(layout.area_of(n) for n, c in layout.design["components"].items()
                     if layout.masters[c["master"]]["class"].startswith("BLOCK"))
    cell_area = 0.0
    tap_area = 0.0
    for name, component in layout.design["components"].items():
        kind = layout.masters[component["master"]]["class"]
        if kind.startswith("BLOCK") or layout.is_spacer(component):
            continue
        if "WELLTAP" in kind or "ENDCAP" in kind or component["master"].startswith("TAPCELL"):
            tap_area += layout.area_of(name)
        else:
            cell_area += layout.area_of(name)
    target = float(settings["target_utilization"])
    sizing = float(settings["sizing_cell_area"])
    if sizing <= 0:
        sizing = floorplan_cells
    planned = (sizing + macro_area) / core_area
    placed = (cell_area + macro_area) / core_area
    problems = []
    if abs(planned - target) > 0.005:
        problems.append(f"the outline gives {100 * planned:.2f} % at the floorplan, not {100 * target:.0f} %")
    layout.record("utilization", problems,
                  f"L core {core_area:.1f} um2, macros {macro_area:.1f} um2; floorplan {100 * planned:.2f} % "
                  f"with {sizing:.1f} um2 of cells; placed {100 * placed:.2f} % with {cell_area:.1f} um2 "
                  f"of cells and {tap_area:.1f} um2 of taps")


def quadrants(width, height):
    mid_x, mid_y = width / 2, height / 2
    return {
        "northwest": (0.0, mid_y, mid_x, height),
        "southwest": (0.0, 0.0, mid_x, mid_y),
        "southeast": (mid_x, 0.0, width, mid_y),
        "northeast": (mid_x, mid_y, width, height),
    }


def region_density(layout, width, height):
    settings = layout.settings
    limit = float(settings["region_density_limit"])
    row_height = float(settings["row_height"])
    macros = [layout.box_of(n) for n, c in layout.design["components"].items()
              if layout.masters[c["master"]]["class"].startswith("BLOCK")]
    figures = []
    problems = []
    for name, quadrant in quadrants(width, height).items():
        free = 0.0
        for x, y, x_end in layout.design["rows"]:
            row = (x, y, x_end, y + row_height)
            free += overlap(row, quadrant) - sum(overlap(row, m) for m in macros if overlap(row, quadrant))
        used = 0.0
        for component_name, component in layout.design["components"].items():
            if layout.masters[component["master"]]["class"].startswith("BLOCK") or layout.is_spacer(component):
                continue
            used += overlap(layout.box_of(component_name), quadrant)
        if name == "northeast":
            figures.append(f"{name} (notch) {used:.3f} um2 of cells")
            if used > 0:
                problems.append(f"{used:.3f} um2 of cells lie in the notch")
            continue
        density = used / free if free else float("inf")
        figures.append(f"{name} {100 * density:.1f} % of {free:.0f} um2 of rows")
        if density > limit:
            problems.append(f"{name} is {100 * density:.1f} % full, over {100 * limit:.0f} %")
    layout.record("region density", problems, ", ".join(figures))

    units = region_table(settings["unit_regions"])
    boxes = quadrants(width, height)
    shares = []
    for region, patterns in units.items():
        inside = total = 0
        for component_name, component in layout.design["components"].items():
            if not any(fnmatch.fnmatchcase(component_name, p) for p in patterns):
                continue
            total += 1
            x0, y0, x1, y1 = layout.box_of(component_name)
            box = boxes[region]
            if box[0] <= (x0 + x1) / 2 < box[2] and box[1] <= (y0 + y1) / 2 < box[3]:
                inside += 1
        shares.append(f"{region} units {inside}/{total} named cells inside")
    print(f"NOTE unit placement: {', '.join(shares)}")


def keepouts(layout, die):
    halo = float(layout.settings["macro_halo"])
    macros = {n: layout.box_of(n) for n, c in layout.design["components"].items()
              if layout.masters[c["master"]]["class"].startswith("BLOCK")}
    problems = []
    checked = 0
    for name, component in layout.design["components"].items():
        if not component["placed"]:
            problems.append(f"{name} is not placed")
            continue
        box = layout.box_of(name)
        if name in macros:
            x0, y0, x1, y1 = box[0] + 0.001, box[1] + 0.001, box[2] - 0.001, box[3] - 0.001
            corners = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
        else:
            checked += 1
            corners = [((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)]
        for x, y in corners:
            if not inside_polygon(x, y, die):
                problems.append(f"{name} lies outside the die at ({x:.3f}, {y:.3f})")
                break
        if name in macros:
            continue
        for macro, mbox in macros.items():
            halo_box = (mbox[0] - halo, mbox[1] - halo, mbox[2] + halo, mbox[3] + halo)
            if overlap(box, halo_box) > 1e-6:
                problems.append(f"{name} lies in the halo of {macro}")
    layout.record("keep-outs", problems, f"{checked} cells outside the notch and {len(macros)} macro halos "
                  f"of {halo} um")


def pin_sides(layout, width, height, notch):
    settings = layout.settings
    max_layer = LAYER_ORDER.index(settings["signal_layer_max"])
    gap = float(settings["notch_pin_gap"])
    groups = {
        "west": (patterns_of(settings["west_pins"]), lambda b: close(b[0], 0)),
        "notch west": (patterns_of(settings["notch_west_pins"]),
                       lambda b: close(b[2], notch[0] - gap) and b[1] >= notch[1] and b[3] <= height),
        "notch south": (patterns_of(settings["notch_south_pins"]),
                        lambda b: close(b[3], notch[1] - gap) and b[0] >= notch[0] and b[2] <= width),
        "south middle": (patterns_of(settings["south_pins"]),
                         lambda b: close(b[1], 0) and width / 3 <= b[0] and b[2] <= 2 * width / 3),
    }
    problems = []
    counts = []
    claimed = set()
    for side, (patterns, on_side) in groups.items():
        count = 0
        for pattern in patterns:
            names = [n for n in layout.design["pins"] if fnmatch.fnmatchcase(n, pattern)]
            if not names:
                problems.append(f"no port matches {pattern}")
            for name in names:
                claimed.add(name)
                pin = layout.design["pins"][name]
                count += 1
                if not pin["placed"]:
                    problems.append(f"{name} is not placed")
                elif not on_side(pin["box"]):
                    problems.append(f"{name} is not on the {side} edge: {pin['box']}")
                elif LAYER_ORDER.index(pin["layer"]) > max_layer:
                    problems.append(f"{name} is on {pin['layer']}")
        counts.append(f"{side} {count}")
    for name in layout.design["pins"]:
        if name not in claimed:
            problems.append(f"{name} belongs to no edge group")
    layout.record("pin sides", problems, ", ".join(counts))


def macros_placed(layout, width, height, notch):
    settings = layout.settings
    margin = float(settings["die_margin"])
    min_rows = float(settings["macro_min_rows"])
    halo = float(settings["macro_halo"])
    boxes = quadrants(width, height)
    core_box = (margin, margin, width - margin, height - margin)
    macros = {n: c for n, c in layout.design["components"].items()
              if layout.masters[c["master"]]["class"].startswith("BLOCK")}
    wanted = {}
    for pattern in word_list(settings["inflight_instances"]):
        wanted[pattern] = ("southwest", "FN", "fakeram_256x128")
    problems = []
    columns = defaultdict(list)
    for pattern in word_list(settings["tile_bank_instances"]):
        wanted[pattern] = ("southeast", None, "fakeram_256x64")
    for pattern, (region, orient, master) in wanted.items():
        names = [n for n in macros if fnmatch.fnmatchcase(n, pattern + "*")]
        if len(names) != 1:
            problems.append(f"{pattern} matches {len(names)} macros")
            continue
        name = names[0]
        component = macros[name]
        box = layout.box_of(name)
        quadrant = boxes[region]
        if component["master"] != master:
            problems.append(f"{name} is a {component['master']}, not a {master}")
        if component["orient"] not in ("N", "FN"):
            problems.append(f"{name} has orientation {component['orient']}, not N or FN")
        if orient and component["orient"] != orient:
            problems.append(f"{name} has orientation {component['orient']}, so its pins do not face east")
        if not (quadrant[0] <= box[0] and box[2] <= quadrant[2] and quadrant[1] <= box[1] and box[3] <= quadrant[3]):
            problems.append(f"{name} at {box} is not inside the {region} quadrant")
        if region == "southwest" and not close(box[1], margin):
            problems.append(f"{name} is not flush with the south core edge")
        if region == "southeast":
            columns[round(box[0], 3)].append((name, component["orient"]))
    macros_by_x = sorted(columns)
    if len(macros_by_x) == 2:
        west, east = macros_by_x
        if any(o != "FN" for _, o in columns[west]) or any(o != "N" for _, o in columns[east]):
            problems.append("the tile bank columns do not face each other")
    else:
        problems.append(f"the tile banks stand in {len(macros_by_x)} columns, not 2")

    # rows beside each macro: none (flush) or at least the minimum width
    for name in macros:
        box = layout.box_of(name)
        for side in ("west", "east"):
            edge = box[0] if side == "west" else box[2]
            gaps = []
            if side == "west":
                gaps.append(edge - core_box[0])
            else:
                limit = notch[0] - margin if box[3] > notch[1] - margin else core_box[2]
                gaps.append(limit - edge)
            for other in macros:
                if other == name:
                    continue
                obox = layout.box_of(other)
                if min(box[3], obox[3]) - max(box[1], obox[1]) <= 0:
                    continue
                gap = edge - obox[2] if side == "west" else obox[0] - edge
                if gap >= 0:
                    gaps.append(gap)
            gap = min(gaps)
            if not close(gap, 0) and gap < min_rows + halo:
                problems.append(f"{name} leaves {gap:.2f} um on its {side} side, neither flush nor "
                                f"{min_rows} um of rows past its halo")
    layout.record("macros", problems, ", ".join(f"{n} {macros[n]['orient']} at "
                                                f"({macros[n]['x']:.2f}, {macros[n]['y']:.2f})"
                                                for n in sorted(macros)))


class Netlist:
    """Terminal lookups over the DEF's nets, through buffers and inverters."""

    def __init__(self, layout):
        self.layout = layout
        self.net_of = {}
        self.loads = defaultdict(list)
        self.driver = {}
        for net, record in layout.design["nets"].items():
            for component, pin in record["terms"]:
                self.net_of[(component, pin)] = net
                if component == "PIN":
                    continue
                if pin in self.output_pins(component):
                    self.driver[net] = (component, pin)
                else:
                    self.loads[net].append((component, pin))

    def master(self, component):
        return self.layout.design["components"][component]["master"]

    def output_pins(self, component):
        pins = self.layout.masters[self.master(component)]["pins"]
        return {p for p, d in pins.items() if d == "OUTPUT"}

    def is_repeater(self, component):
        return re.match(r"(BUF|INV|CKINV|HB)", self.master(component)) is not None

    def reached(self, net):
        """Loads and ports a net reaches through buffers and inverters."""
        found = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for component, pin in self.layout.design["nets"][current]["terms"]:
                if component == "PIN":
                    found.append((component, pin))
            for component, pin in self.loads[current]:
                if self.is_repeater(component):
                    stack.extend(self.net_of[(component, p)] for p in self.output_pins(component)
                                 if (component, p) in self.net_of)
                else:
                    found.append((component, pin))
        return found

    def source_port(self, net):
        """Port that drives a clock net, through repeaters and clock gates."""
        seen = set()
        while net not in seen:
            seen.add(net)
            ports = [p for c, p in self.layout.design["nets"][net]["terms"] if c == "PIN"]
            if ports:
                return ports[0]
            if net not in self.driver:
                return None
            component, _ = self.driver[net]
            master = self.master(component)
            pin = "CLK" if master.startswith("ICG") else "A" if self.is_repeater(component) else None
            if pin is None or (component, pin) not in self.net_of:
                return None
            net = self.net_of[(component, pin)]
        return None


def scan_chains(layout, used_flops=None):
    settings = layout.settings
    netlist = Netlist(layout)
    in_port = settings["scan_in_port"]
    out_port = settings["scan_out_port"]
    core_chains = int(settings["scan_core_chains"])
    sync_pattern = settings["sync_first_stage"]
    spare_pattern = settings["spare_pattern"]
    flops = [n for n, c in layout.design["components"].items()
             if c["master"].startswith("SDF") and not fnmatch.fnmatchcase(n, spare_pattern)]
    if used_flops is not None:
        flops += [n for n in used_flops if fnmatch.fnmatchcase(n, spare_pattern)
                  and layout.design["components"].get(n, {}).get("master", "").startswith("SDF")]
    clock_of = {}
    problems = []
    for flop in flops:
        net = netlist.net_of.get((flop, "CLK"))
        clock_of[flop] = netlist.source_port(net) if net else None
        if clock_of[flop] not in (settings["scan_core_clock"], settings["scan_apb_clock"]):
            problems.append(f"{flop} is clocked from {clock_of[flop]}")
    plain = [n for n, c in layout.design["components"].items() if re.match(r"(DFF|DHL|DLL|ASYNC)", c["master"])]
    for flop in plain:
        problems.append(f"{flop} is a {layout.design['components'][flop]['master']} without scan")

    enable_net = netlist.net_of.get(("PIN", settings["scan_enable_port"]))
    enabled = {c for c, p in netlist.reached(enable_net) if p == "SE"} if enable_net else set()
    for flop in flops:
        if flop not in enabled:
            problems.append(f"{flop} has SE off {settings['scan_enable_port']}")

    lengths = {}
    members = {}
    for index in range(core_chains + 1):
        chain = []
        net = netlist.net_of.get(("PIN", f"{in_port}[{index}]"))
        ended = False
        while net is not None:
            reached = netlist.reached(net)
            successors = [c for c, p in reached if p == "SI"]
            if ("PIN", f"{out_port}[{index}]") in reached:
                ended = True
                break
            if len(successors) != 1:
                problems.append(f"chain {index} forks or breaks after {len(chain)} flops")
                break
            flop = successors[0]
            if flop in members or flop in chain:
                problems.append(f"chain {index} meets {flop} twice")
                break
            chain.append(flop)
            net = netlist.net_of.get((flop, "QN"))
        if not ended:
            problems.append(f"chain {index} does not reach {out_port}[{index}]")
        if chain and fnmatch.fnmatchcase(chain[-1], sync_pattern):
            problems.append(f"chain {index} ends on the synchronizer stage {chain[-1]}")
        clock = settings["scan_core_clock"] if index < core_chains else settings["scan_apb_clock"]
        unlisted = [f for f in chain if used_flops is not None and f not in clock_of
                    and fnmatch.fnmatchcase(f, spare_pattern)]
        if unlisted:
            problems.append(f"chain {index} holds {len(unlisted)} spare flops not listed as used, "
                            f"such as {unlisted[0]}")
        strays = [f for f in chain if clock_of.get(f) != clock and f not in unlisted]
        if strays:
            problems.append(f"chain {index} holds {len(strays)} flops off {clock}, such as {strays[0]}")
        lengths[index] = len(chain)
        for flop in chain:
            members[flop] = index
    core_lengths = [lengths[i] for i in range(core_chains)]
    if max(core_lengths) - min(core_lengths) > 1:
        problems.append(f"chains 0 to {core_chains - 1} range from {min(core_lengths)} to {max(core_lengths)} flops")
    left = [f for f in flops if f not in members]
    if left:
        problems.append(f"{len(left)} scan flops are in no chain, such as {left[0]}")
    layout.record("scan chains", problems, f"{len(flops)} scan flops; lengths "
                  + " ".join(f"{i}:{n}" for i, n in lengths.items()))


def toggles(function, pin, connected, tied):
    """Whether the output follows pin for some levels of the other connected inputs, tied inputs low."""
    others = [p for p in connected if p != pin]
    for values in itertools.product((False, True), repeat=len(others)):
        levels = dict.fromkeys(tied, False)
        levels.update(zip(others, values))
        if function({**levels, pin: False}) != function({**levels, pin: True}):
            return True
    return False


def used_spare(layout, netlist, name, inputs, tie_net, used_flops):
    """Problems of a spare cell that a metal-only change connected, and the inputs it keeps tied low."""
    settings = layout.settings
    master = layout.design["components"][name]["master"]
    tied = [pin for pin, net in inputs.items() if net == tie_net]
    connected = [pin for pin, net in inputs.items() if net not in (None, tie_net)]
    problems = [f"{name}/{pin} is open" for pin, net in inputs.items() if net is None]
    for pin in sorted(netlist.output_pins(name)):
        net = netlist.net_of.get((name, pin))
        if net is None or len(layout.design["nets"][net]["terms"]) < 2:
            problems.append(f"{name}/{pin} is used but drives nothing")

    if master.startswith("SDF"):
        if name not in used_flops:
            problems.append(f"{name} is a used spare flop that is not listed")
        if tied:
            problems.append(f"{name} is a used spare flop with {', '.join(tied)} still tied low")
        net = netlist.net_of.get((name, "CLK"))
        if net is None or netlist.source_port(net) != settings["scan_core_clock"]:
            problems.append(f"{name}/CLK is not on {settings['scan_core_clock']}")
        return problems, []

    # A used gate may keep an input tied low when that input only selects the
    # logic (B of an AO21 makes it an AND2). A tie that leaves a connected
    # input without effect on the output is a half-made connection.
    if tied:
        function = SPARE_FUNCTIONS.get(re.match(r"[A-Z]+\d*", master).group(0))
        if function is None:
            problems.append(f"{name} keeps {', '.join(tied)} tied low and its logic is not known here")
        else:
            idle = [pin for pin in connected if not toggles(function, pin, connected, tied)]
            if idle:
                problems.append(f"{name} is partly tied: with {', '.join(tied)} low, "
                                f"{', '.join(idle)} cannot change its output")
    return problems, [f"{name}/{pin}" for pin in tied]


def spare_cells(layout, used_flops=None):
    """Spare groups: kinds, regions, data inputs on a tie-low net, flops on the core clock, outputs open."""
    settings = layout.settings
    pattern = settings["spare_pattern"]
    spares = {n: c for n, c in layout.design["components"].items() if fnmatch.fnmatchcase(n, pattern)}
    pins_of = defaultdict(dict)
    for net, record in layout.design["nets"].items():
        for component, pin in record["terms"]:
            if component in spares:
                pins_of[component][pin] = net
    problems = []
    netlist = Netlist(layout)
    kinds = Counter()
    regions = Counter()
    centres = defaultdict(list)
    group_of = {}
    tie_nets = {}
    used = Counter()
    kept_tied = []
    for name, component in spares.items():
        group = re.match(re.escape(pattern.rstrip("*")) + r".+?_\d+_", name)
        group_of[name] = group.group(0) if group else None
        if group and component["master"].startswith("TIELO"):
            tie_nets[group.group(0)] = next((pins_of[name][p] for p in netlist.output_pins(name) if p in pins_of[name]),
                                            None)
    for name, component in spares.items():
        master = component["master"]
        kinds[master] += 1
        match = re.match(re.escape(pattern.rstrip("*")) + r"(.+?)_\d+_", name)
        if match:
            regions[match.group(1)] += 1
            centres[match.group(1)].append((component["x"], component["y"]))
        else:
            problems.append(f"{name} names no region")

        # used cells: any input off the group's own tie net
        if used_flops is not None and not master.startswith("TIELO"):
            tie_net = tie_nets.get(group_of[name])
            inputs = {pin: pins_of[name].get(pin) for pin, direction in layout.masters[master]["pins"].items()
                      if direction == "INPUT" and pin not in ("CLK", "VDD", "VSS")}
            if tie_net is None:
                problems.append(f"{name} has no tie cell in its group")
            elif any(net not in (None, tie_net) for net in inputs.values()):
                used[master] += 1
                found, tied = used_spare(layout, netlist, name, inputs, tie_net, used_flops)
                problems.extend(found)
                kept_tied.extend(tied)
                continue
        for pin, direction in layout.masters[master]["pins"].items():
            if pin in ("VDD", "VSS"):
                continue
            net = pins_of[name].get(pin)
            if direction == "OUTPUT" and master.startswith("TIELO"):
                if net is None:
                    problems.append(f"{name} drives no net")
                continue
            if pin == "CLK":
                if net is None or netlist.source_port(net) != settings["scan_core_clock"]:
                    problems.append(f"{name}/CLK is not on {settings['scan_core_clock']}")
                continue
            if direction == "OUTPUT":
                if net is not None and len(layout.design["nets"][net]["terms"]) > 1:
                    problems.append(f"{name}/{pin} drives {net}")
                continue
            drivers = [] if net is None else [
                (c, p) for c, p in layout.design["nets"][net]["terms"]
                if c != "PIN" and c in layout.design["components"]
                and layout.design["components"][c]["master"].startswith("TIELO")]
            if len(drivers) != 1:
                problems.append(f"{name}/{pin} is not tied low")
    if not spares:
        problems.append(f"no cell matches {pattern}")
    figures = (f"{len(spares)} cells; "
               + ", ".join(f"{count} {master}" for master, count in sorted(kinds.items())) + "; "
               + ", ".join(f"{region} {count} around ({sum(x for x, _ in centres[region]) / count:.0f}, "
                           f"{sum(y for _, y in centres[region]) / count:.0f})"
                           for region, count in sorted(regions.items())))

    # the list of used spare flops against the layout
    if used_flops is not None:
        for name in used_flops:
            if name not in spares:
                problems.append(f"{name} is listed as a used spare flop but is no spare cell")
            elif not spares[name]["master"].startswith("SDF"):
                problems.append(f"{name} is listed as a used spare flop but is a {spares[name]['master']}")
            elif name not in pins_of or all(pins_of[name].get(p) == tie_nets.get(group_of[name])
                                            for p in ("D", "SE", "SI")):
                problems.append(f"{name} is listed as a used spare flop but is not connected")
        figures += (f"; {sum(used.values())} used: "
                    + ", ".join(f"{count} {master}" for master, count in sorted(used.items()))
                    + f"; {len(used_flops)} listed flops")
        if kept_tied:
            figures += f"; tied low on used cells: {', '.join(kept_tied)}"
    layout.record("spare cells", problems, figures)


def routing_layers(layout):
    settings = layout.settings
    problems = []
    top = LAYER_ORDER.index("M7")
    for key in ("signal_layer_min", "signal_layer_max", "clock_layer_min", "clock_layer_max"):
        if key not in settings or settings[key] not in LAYER_ORDER:
            problems.append(f"the settings give no layer {key}")
        elif LAYER_ORDER.index(settings[key]) > top:
            problems.append(f"{key} is {settings[key]}, above M7")
    for net, record in layout.design["nets"].items():
        high = [layer for layer in record["layers"] if LAYER_ORDER.index(layer) > top]
        if high:
            problems.append(f"net {net} is routed on {', '.join(sorted(high))}")
    layout.record("routing layers", problems,
                  f"signals {settings.get('signal_layer_min')} to {settings.get('signal_layer_max')}, "
                  f"clocks {settings.get('clock_layer_min')} to {settings.get('clock_layer_max')}")


def floorplan_cell_area(path, masters):
    """Cell area of the floorplan's netlist with each flop counted as its scan twin."""
    design = read_def(path)
    area = 0.0
    for component in design["components"].values():
        master = component["master"]
        kind = masters[master]["class"]
        if kind.startswith("BLOCK") or master.startswith("TAPCELL"):
            continue
        twin = re.sub(r"^DFF([HL])QN?(x\d)_", r"SDF\1\2_", master)
        width, height = masters.get(twin, masters[master])["size"]
        area += width * height
    return area


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("placed_def")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--floorplan-def", default="build/layout/ccu_floorplan.def")
    parser.add_argument("--used-spares", metavar="FILE",
                        help="spare flops that a metal-only change used, one a line; the used spare gates "
                             "are found from their connections")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        for name in word_list(settings.get("level_names", "")):
            value = os.environ.get(f"LEVEL_{name.upper()}")
            if value is not None:
                settings[name] = value
        used_flops = None
        if args.used_spares:
            used_flops = [line.strip() for line in open(args.used_spares) if line.strip()]
        lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
        lefs = [os.path.join(lef_dir, f"asap7sc7p5t_28_{flavor}_1x_220121a.lef")
                for flavor in word_list(settings["vt_flavors"])]
        lefs += [os.path.join(lef_dir, f"{macro}.lef") for macro in word_list(settings["macro_masters"])]
        missing = [path for path in lefs if not os.path.exists(path)]
        if missing:
            raise CheckError(f"missing views: {missing}")
        masters = read_lef_masters(lefs)
        design = read_def(args.placed_def)
        unknown = {c["master"] for c in design["components"].values()} - set(masters)
        if unknown:
            raise CheckError(f"cells without a view: {sorted(unknown)[:5]}")
        layout = Layout(design, masters, settings)

        width, height, notch = outline(layout)
        core = core_polygon(width, height, notch, float(settings["die_margin"]))
        sizing = 0.0
        if float(settings["sizing_cell_area"]) <= 0:
            sizing = floorplan_cell_area(args.floorplan_def, masters)
        utilization(layout, core, sizing)
        region_density(layout, width, height)
        keepouts(layout, design["die"])
        pin_sides(layout, width, height, notch)
        macros_placed(layout, width, height, notch)
        scan_chains(layout, used_flops)
        spare_cells(layout, used_flops)
        routing_layers(layout)
    except (CheckError, KeyError, AttributeError, OSError, ValueError, IndexError) as error:
        print(f"FAIL check_layout could not run: {type(error).__name__}: {error}")
        print("0 passed, 1 failed")
        return 1

    print(f"{layout.passes} passed, {len(layout.failures)} failed")
    return 1 if layout.failures else 0


if __name__ == "__main__":
    sys.exit(main())
