#!/usr/bin/env python3
"""Reads the hand-off views back as the level above sees them and compares them with the
netlist, the layout's outline and the port slack of the last whole sign-off run."""

import argparse
import hashlib
import json
import os
import re
import shlex
import statistics
import subprocess
import sys
from collections import defaultdict

CORNERS = {"ss": "SS", "ff": "FF"}
NO_SLACK = 1e20
TABLE_PORTS = {"func": ["desc_valid", "desc_data[0]", "tile_fill_valid", "tile_fill_data[0]", "disp_ready",
                        "apb_psel", "disp_valid", "tile_req_valid", "desc_ready", "apb_prdata[0]"],
               "shift": ["scan_in[0]", "scan_out[0]", "scan_in[15]", "scan_out[15]", "rst_n", "presetn",
                         "desc_data[0]", "tile_fill_data[0]", "disp_valid", "apb_prdata[0]"]}
# In test the resets reach every register through the reset selects. The shift constraints keep their
# exceptions ending at the synchronizers' first stage, which match no pin of the model, so these
# lines alone may name pins there.
RESET_EXCEPTION = re.compile(r"^set_(max_delay|false_path)\s.*-from \[get_ports \w+\] -to \[get_pins \{[^}]*\}\]\s*$")


class CheckError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def need(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing input {path}")
    return path


# netlist

def netlist_ports(path, top):
    """Ports of the top module, from its header and the declarations that follow it."""
    ports = {}
    order = []
    with open(path) as handle:
        inside = False
        header_done = False
        for number, line in enumerate(handle, 1):
            words = line.strip()
            if not inside:
                if re.match(rf"module\s+{re.escape(top)}\s*\(", words):
                    inside = True
                    header_done = words.endswith(");")
                continue
            if not header_done:
                header_done = words.endswith(");")
                continue
            if not words:
                if ports:
                    break
                continue
            match = re.fullmatch(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", words)
            if not match:
                if re.match(r"(wire|reg|assign|\w+\s+\\?\S+\s*\()", words) and ports:
                    break
                raise CheckError(f"{path}:{number}: unparsed port line: {words}")
            direction, msb, lsb, name = match.groups()
            ports[name] = (direction, None if msb is None else (int(msb), int(lsb)))
            order.append(name)
    if not ports:
        raise CheckError(f"{path}: no ports of module {top}")
    return ports, order


def port_bits(ports):
    bits = {}
    for name, (direction, width) in ports.items():
        if width is None:
            bits[name] = direction
        else:
            high, low = max(width), min(width)
            for index in range(low, high + 1):
                bits[f"{name}[{index}]"] = direction
    return bits


# layout outline

def die_polygon(path):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            if line.startswith("DIEAREA"):
                points = [(int(x) / dbu, int(y) / dbu) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
                return points
            if number > 200:
                break
    raise CheckError(f"{path}: no DIEAREA in its header")


def normal_polygon(points):
    """Rounds to the nanometre and starts at the lowest-left corner, counter-clockwise."""
    points = [(round(x, 3), round(y, 3)) for x, y in points]
    area = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))
    if area < 0:
        points.reverse()
    start = points.index(min(points, key=lambda point: (point[1], point[0])))
    return points[start:] + points[:start]


def inside_polygon(x, y, points):
    crossings = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def polygon_area(points):
    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2


def tiles_exactly(boxes, points):
    """True where the boxes tile the polygon: each inside it, none overlapping, equal in area.

    A box counts as inside when its corners, pulled in by a nanometre, and its
    centre lie inside the polygon, which is exact for an L with openings of
    one box each cut in from its edges."""
    for x0, y0, x1, y1 in boxes:
        probes = [(x0 + 0.0005, y0 + 0.0005), (x1 - 0.0005, y0 + 0.0005), (x0 + 0.0005, y1 - 0.0005),
                  (x1 - 0.0005, y1 - 0.0005), ((x0 + x1) / 2, (y0 + y1) / 2)]
        if not all(inside_polygon(x, y, points) for x, y in probes):
            return False
    ordered = sorted(boxes)
    for index, (x0, y0, x1, y1) in enumerate(ordered):
        for ox0, oy0, ox1, oy1 in ordered[index + 1:]:
            if ox0 >= x1:
                break
            if oy0 < y1 and y0 < oy1:
                return False
    area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in boxes)
    return abs(area - polygon_area(points)) < 1e-6 * max(1.0, area)


def covers_exactly(boxes, points):
    """True where the boxes tile the rectilinear polygon with no gap, overlap or spill."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])} | {x for x, _ in points})
    ys = sorted({y for box in boxes for y in (box[1], box[3])} | {y for _, y in points})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            x, y = (left + right) / 2, (bottom + top) / 2
            count = sum(1 for x0, y0, x1, y1 in boxes if x0 < x < x1 and y0 < y < y1)
            if count != (1 if inside_polygon(x, y, points) else 0):
                return False
    return True


def on_outline(box, points):
    """True where a pin shape lies inside the outline and touches one of its edges."""
    x0, y0, x1, y1 = box
    if not inside_polygon((x0 + x1) / 2, (y0 + y1) / 2, points):
        return False
    for (ax, ay), (bx, by) in zip(points, points[1:] + points[:1]):
        if ax == bx and x0 <= ax <= x1 and min(ay, by) <= y0 and y1 <= max(ay, by):
            return True
        if ay == by and y0 <= ay <= y1 and min(ax, bx) <= x0 and x1 <= max(ax, bx):
            return True
    return False


def lef_text(path, top):
    """FOREIGN, SIZE and the OBS polygons of the macro, from the file as written."""
    text = open(path).read()
    macro = re.search(rf"^MACRO\s+{re.escape(top)}\s*$(.*?)^END\s+{re.escape(top)}\s*$", text, re.M | re.S)
    if not macro:
        raise CheckError(f"{path}: no MACRO {top}")
    body = macro.group(1)
    foreign = re.search(r"^\s*FOREIGN\s+(\S+)\s+(\S+)\s+(\S+)\s*;", body, re.M)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    if not (foreign and size and obs):
        raise CheckError(f"{path}: macro {top} lacks FOREIGN, SIZE or OBS")
    layers = {}
    layer = None
    for line in obs.group(1).splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
            layers[layer] = []
        elif words[0] == "POLYGON" and layer:
            values = [float(value) for value in words[1:]]
            layers[layer].append(list(zip(values[0::2], values[1::2])))
        elif words[0] == "RECT" and layer:
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            layers[layer].append([(x0, y0), (x1, y0), (x1, y1), (x0, y1)])
        else:
            raise CheckError(f"{path}: unparsed OBS line: {line.strip()}")
    pins = []
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
            continue
        pin_layer = None
        for line in pin.group(2).splitlines():
            words = line.replace(";", " ").split()
            if words and words[0] == "LAYER":
                pin_layer = words[1]
            elif words and words[0] == "RECT" and pin_layer:
                pins.append((pin.group(1), pin_layer, *(float(value) for value in words[1:5])))
    return {"foreign": (foreign.group(1), float(foreign.group(2)), float(foreign.group(3))),
            "size": (float(size.group(1)), float(size.group(2))), "obs": layers, "pins": pins}


def pin_openings(pins, points, reach=0.2):
    """Openings in a layer's blockage from each pin that ends short of the outline to that edge."""
    edges = list(zip(points, points[1:] + points[:1]))
    openings = defaultdict(list)
    for _, layer, x0, y0, x1, y1 in pins:
        best = None
        for (ax, ay), (bx, by) in edges:
            if ax == bx and min(ay, by) <= y0 and y1 <= max(ay, by):
                for gap, box in ((ax - x1, (x1, y0, ax, y1)), (x0 - ax, (ax, y0, x0, y1))):
                    if 0 < gap <= reach and (best is None or gap < best[0]):
                        best = (gap, box)
            if ay == by and min(ax, bx) <= x0 and x1 <= max(ax, bx):
                for gap, box in ((ay - y1, (x0, y1, x1, ay)), (y0 - ay, (x0, ay, x1, y0))):
                    if 0 < gap <= reach and (best is None or gap < best[0]):
                        best = (gap, box)
        if best and not on_outline((x0, y0, x1, y1), points):
            openings[layer].append(tuple(round(value, 3) for value in best[1]))
    return openings


def opened_polygon(points, openings):
    """The outline with each opening cut in from the edge that it reaches."""
    result = []
    for (px, py), (qx, qy) in zip(points, points[1:] + points[:1]):
        result.append((px, py))
        if px == qx:
            cuts = [box for box in openings if px in (box[0], box[2])
                    and min(py, qy) <= box[1] and box[3] <= max(py, qy)]
            for x0, y0, x1, y1 in sorted(cuts, key=lambda box: box[1], reverse=qy < py):
                inner = x0 if x1 == px else x1
                ends = (y0, y1) if qy > py else (y1, y0)
                result += [(px, ends[0]), (inner, ends[0]), (inner, ends[1]), (px, ends[1])]
        elif py == qy:
            cuts = [box for box in openings if py in (box[1], box[3])
                    and min(px, qx) <= box[0] and box[2] <= max(px, qx)]
            for x0, y0, x1, y1 in sorted(cuts, key=lambda box: box[0], reverse=qx < px):
                inner = y0 if y1 == py else y1
                ends = (x0, x1) if qx > px else (x1, x0)
                result += [(ends[0], py), (ends[0], inner), (ends[1], inner), (ends[1], py)]
    return result


def liberty_time_scale(path):
    """Picoseconds per unit of the Liberty's time, where its loads are in fF as the SDC's are."""
    scale = None
    load_unit = False
    with open(path) as handle:
        for number, line in enumerate(handle):
            match = re.match(r'\s*time_unit\s*:\s*"?1(ps|ns)"?\s*;', line)
            if match:
                scale = {"ps": 1.0, "ns": 1000.0}[match.group(1)]
            if re.match(r"\s*capacitive_load_unit\s*\(\s*1\s*,\s*fF\s*\)", line):
                load_unit = True
            if (scale and load_unit) or number > 200:
                break
    if not (scale and load_unit):
        raise CheckError(f"{path}: no time_unit of 1ps or 1ns, or no load unit of 1fF")
    return scale


# sign-off timing facts

def signoff_facts(path):
    """Sign-off's clock references (ns), the clocks' source ports, the ports that its exceptions
    bound at inner pins, and the worst slack (ns) of each port that its endpoint paths start or end at."""
    references = {}
    sources = set()
    excepted = set()
    slack = defaultdict(dict)
    for line in open(path):
        row = line.rstrip("\n").split("\t")
        if row[0] == "reference":
            references[row[1]] = float(row[3])
        elif row[0] == "slack":
            side, _, is_port, value, endpoint, startpoint = row[1:7]
            port = endpoint if is_port == "1" else startpoint
            if is_port == "1" or "/" not in startpoint:
                value = float(value)
                if side not in slack[port] or value < slack[port][side]:
                    slack[port][side] = value
        elif row[0] == "sdc" and row[1] == "create_clock":
            sources.update(word.partition(":")[2] for word in row[2:] if word.startswith("ports:"))
        elif row[0] == "sdc" and row[1] in {"set_max_delay", "set_false_path"}:
            if any(word.startswith("pins:") for word in row[2:]):
                excepted.update(word.partition(":")[2] for word in row[2:] if word.startswith("ports:"))
    if not references or not slack:
        raise CheckError(f"{path}: no clock references or port slack")
    return references, sources, excepted, slack


# hand-off constraints

def handoff_sdc(path, corner, mode="func"):
    """The clock arrivals that a hand-off SDC carries as figures, once it is seen to stand alone."""
    text = open(path).read()
    lines = text.splitlines()
    if not lines or not re.match(rf"#.*\bat {corner.upper()}\b", lines[0]):
        raise CheckError(f"{path}: its first line does not name the corner {corner.upper()}")
    for number, line in enumerate(lines, 1):
        code = line.split("#", 1)[0]
        if re.search(r"\b(source|read_\w+|include|open|exec|glob)\b", code) or re.search(r"[\w.]*/[\w.]+\.\w+", code):
            raise CheckError(f"{path}:{number}: does not stand alone: {line.strip()}")
        if mode != "func" and RESET_EXCEPTION.match(code.strip()):
            continue
        if re.search(r"\b(at_mean_arrival|mean_clock_arrival|get_pins|get_cells)\b|-reference_pin", code):
            raise CheckError(f"{path}:{number}: names what a timing model lacks: {line.strip()}")
    arrivals = {clock: float(value) for clock, value in re.findall(r"^set (\w+)_arrival (-?[\d.]+)\s*$", text, re.M)}
    if not arrivals:
        raise CheckError(f"{path}: no clock arrival figures")
    return arrivals


def flow_targets(path):
    """{port: {side: (worst, shown)}} in ps from the views' timing session: the port's worst slack,
    and the worst among the paths that are the worst at their endpoints."""
    targets = defaultdict(dict)
    for line in open(path):
        row = line.rstrip("\n").split("\t")
        if row[0] == "port":
            continue
        if len(row) != 8:
            raise CheckError(f"{path}: unparsed line {line.strip()}")
        for side, columns, shown in (("max", row[2:4], row[6]), ("min", row[4:6], row[7])):
            values = [float(value) for value in columns if value not in {"", "INF", "-INF"}]
            if values and shown:
                targets[row[0]][side] = (min(values), float(shown))
    return targets


# one session of the router for each corner

def run_session(args, corner, buses, constraints, liberty):
    tag = corner if args.mode == "func" else f"{args.mode}_{corner}"
    facts_path = os.path.join(args.out, f"facts_{tag}.tsv")
    if os.path.exists(facts_path):
        os.remove(facts_path)
    environment = dict(os.environ, VIEWS_DIR=args.out, HANDOFF_DIR=args.handoff, VIEWS_CORNER=corner,
                       VIEWS_BUSES=" ".join(buses), VIEWS_SDC=constraints, VIEWS_LIB=liberty, VIEWS_TAG=tag)
    log_path = os.path.join(args.out, f"session_{tag}.log")
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(shlex.split(args.run) + [args.script], stdout=log, stderr=subprocess.STDOUT,
                                    env=environment, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    facts = defaultdict(list)
    complete = False
    if os.path.exists(facts_path):
        for line in open(facts_path):
            row = line.rstrip("\n").split("\t")
            if row[0] == "done":
                complete = True
            elif row[0] in {"master", "obstruction", "lef_pin", "lef_shape", "lib_pin", "lib_bus", "slack"}:
                facts[row[0]].append(row[1:])
            else:
                raise CheckError(f"{facts_path}: unparsed line {line.strip()}")
    return facts, status, complete, log_path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--signoff", required=True, help="folder of the whole sign-off run")
    parser.add_argument("--layout", required=True, help="routed DEF the views were written from")
    parser.add_argument("--out", required=True)
    parser.add_argument("--targets", required=True, help="folder of the views' timing session's port slack")
    parser.add_argument("--run", required=True, help="command that runs a Tcl script of the router in batch")
    parser.add_argument("--script", default="scripts/check_views.tcl")
    parser.add_argument("--top", default="ccu")
    parser.add_argument("--sdc", default="constraints/ccu_func.sdc", help="the level's constraints of the mode")
    parser.add_argument("--mode", default="func", choices=sorted(TABLE_PORTS))
    parser.add_argument("--tolerance-ps", type=float, default=5.0)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    failures = []
    notes = []

    def fail(text):
        failures.append(text)
        print(f"FAIL {text}")

    top = args.top
    mode = args.mode
    model = top if mode == "func" else f"{top}_{mode}"
    print(f"mode {mode}: timing models {model}_ss.lib and {model}_ff.lib")
    netlist = need(os.path.join(args.handoff, f"{top}_final.v"))
    lef = need(os.path.join(args.handoff, f"{top}.lef"))
    gds = need(os.path.join(args.handoff, f"{top}_final.gds"))
    report_path = need(os.path.join(args.signoff, "report.json"))
    need(args.layout)

    # same build as the sign-off run
    report = json.load(open(report_path))
    recorded = report.get("inputs", {})
    layout_name = os.path.normpath(args.layout)
    gds_name = os.path.join(os.path.dirname(layout_name), f"{top}_final.gds")
    for name, path in ((os.path.normpath(args.sdc), args.sdc), (gds_name, gds),
                       (layout_name, args.layout)):
        if name not in recorded:
            fail(f"sign-off's report records no {name}")
        elif sha256(path) != recorded[name]:
            fail(f"{path} differs from the {name} that sign-off ran on")
    print(f"sign-off run {report.get('name')}: verdict {report.get('verdict')}")

    # ports
    ports, order = netlist_ports(netlist, top)
    bits = port_bits(ports)
    buses = [name for name in order if ports[name][1] is not None]
    print(f"netlist: {len(ports)} ports, {len(bits)} bits, {len(buses)} buses")
    with open(os.path.join(args.out, "views_top.v"), "w") as handle:
        handle.write(f"module views_top ({', '.join(order)});\n")
        for name in order:
            direction, width = ports[name]
            handle.write(f"  {direction} {'' if width is None else f'[{width[0]}:{width[1]}] '}{name};\n")
        handle.write(f"  {top} u_block ({', '.join(f'.{name}({name})' for name in order)});\n")
        handle.write("endmodule\n")

    # outline as written
    outline = normal_polygon(die_polygon(args.layout))
    print(f"die outline: {' '.join(f'({x:g},{y:g})' for x, y in outline)}")
    written = lef_text(lef, top)
    width = max(x for x, _ in outline) - min(x for x, _ in outline)
    height = max(y for _, y in outline) - min(y for _, y in outline)
    if written["foreign"] != (top, 0.0, 0.0):
        fail(f"LEF FOREIGN is {written['foreign']}, not {top} at the origin")
    if (round(written["size"][0], 3), round(written["size"][1], 3)) != (round(width, 3), round(height, 3)):
        fail(f"LEF SIZE {written['size'][0]:g} BY {written['size'][1]:g} differs from the die's {width:g} by {height:g}")
    openings = pin_openings(written["pins"], outline)
    blocked = {layer: normal_polygon(opened_polygon(outline, openings[layer])) if openings[layer] else outline
               for layer in written["obs"]}
    for layer, shapes in written["obs"].items():
        for shape in shapes:
            if normal_polygon(shape) != blocked[layer]:
                fail(f"LEF OBS on {layer} is not the die outline with its {len(openings[layer])} pin openings: "
                     f"{shape[:6]} ...")
    print("pin openings: " + (", ".join(f"{len(boxes)} on {layer}" for layer, boxes in sorted(openings.items())
                                        if boxes) or "none"))

    results = {}
    for corner, signoff_corner in CORNERS.items():
        liberty = need(os.path.join(args.handoff, f"{model}_{corner}.lib"))
        scale = liberty_time_scale(liberty)
        timing = need(os.path.join(args.signoff, "timing", mode, signoff_corner, "sta.tsv"))
        references, sources, excepted, slack = signoff_facts(timing)
        if mode != "func":
            excepted = set()
        constraints = need(os.path.join(args.handoff, "sdc", f"{top}_{mode}_{corner}.sdc"))
        arrivals = handoff_sdc(constraints, corner, mode)
        for clock, value in sorted(references.items()):
            if clock not in arrivals:
                fail(f"{constraints} carries no arrival of clock {clock}")
            elif abs(arrivals[clock] - value * 1000.0) > 1.0:
                fail(f"{constraints}: {clock} arrival {arrivals[clock]:.1f} ps, sign-off's reference {value * 1000.0:.1f} ps")
        notes.append(f"{corner}: arrivals in the hand-off SDC " + ", ".join(f"{clock} {value:.1f} ps" for clock, value in sorted(arrivals.items()))
                     + "; sign-off's references " + ", ".join(f"{clock} {value * 1000:.1f} ps" for clock, value in sorted(references.items())))
        targets = flow_targets(need(os.path.join(args.targets, f"target_{corner if mode == 'func' else mode + '_' + corner}.tsv")))
        facts, status, complete, log_path = run_session(args, corner, buses, constraints, liberty)
        if status != 0 or not complete:
            fail(f"{corner} session ended with status {status}{'' if complete else ' before its last fact'}, see {log_path}")
        results[corner] = (facts, slack, excepted, scale, targets)
        clocks = sources

    # pins in the three views
    facts = results["ss"][0]
    lef_pins = {row[0]: row[1].lower() for row in facts["lef_pin"] if row[2] in {"SIGNAL", "CLOCK"}}
    uses = {row[0]: row[2] for row in facts["lef_pin"]}
    for name, use in sorted(uses.items()):
        expected = "CLOCK" if name in clocks else {"VDD": "POWER", "VSS": "GROUND"}.get(name, "SIGNAL")
        if use != expected:
            fail(f"LEF pin {name} is USE {use}, not {expected}")
    for supply in ("VDD", "VSS"):
        if supply not in uses:
            fail(f"LEF has no supply pin {supply}")
    print(f"LEF uses: clocks {', '.join(sorted(name for name, use in uses.items() if use == 'CLOCK'))}, "
          f"supplies {', '.join(sorted(name + ' ' + use for name, use in uses.items() if use in {'POWER', 'GROUND'}))}")
    views = [("LEF", lef_pins)] + [(f"{corner} Liberty", {row[0]: row[1] for row in corner_facts["lib_pin"]})
                                   for corner, (corner_facts, _, _, _, _) in results.items()]
    for view, pins in views:
        if not pins:
            fail(f"{view}: no pins read")
            continue
        for bit in sorted(set(bits) - set(pins)):
            fail(f"{view} lacks port {bit}")
        for bit in sorted(set(pins) - set(bits)):
            fail(f"{view} has pin {bit}, which the netlist lacks")
        for bit in sorted(set(bits) & set(pins)):
            if pins[bit] != bits[bit]:
                fail(f"{view} pin {bit} is {pins[bit]}, the netlist's port is {bits[bit]}")
    for corner, (corner_facts, _, _, _, _) in results.items():
        for row in corner_facts["lib_bus"]:
            name = row[0]
            msb, lsb = ports[name][1]
            count = str(abs(msb - lsb) + 1)
            expected = [f"{name}[{msb}]", f"{name}[{lsb}]", count, count]
            if row[1:] != expected:
                fail(f"{corner} Liberty bus {name} is {' '.join(row[1:])}, the netlist's is [{msb}:{lsb}]")
        if len(corner_facts["lib_bus"]) != len(buses):
            fail(f"{corner} Liberty: {len(corner_facts['lib_bus'])} of {len(buses)} buses read")
    print(f"pins: {len(bits)} netlist bits, {len(lef_pins)} LEF signal pins, "
          f"{len(results['ss'][0]['lib_pin'])} and {len(results['ff'][0]['lib_pin'])} Liberty pins (ss, ff)")

    # outline as read
    if not facts["master"]:
        fail("the session read no macro")
    else:
        name, kind, read_width, read_height = facts["master"][0]
        if kind != "BLOCK" or (round(float(read_width), 3), round(float(read_height), 3)) != (round(width, 3), round(height, 3)):
            fail(f"macro {name} read as {kind} {read_width} by {read_height}")
    layers = defaultdict(list)
    for layer, *box in facts["obstruction"]:
        layers[layer].append(tuple(float(value) for value in box))
    for layer, boxes in sorted(layers.items()):
        if layer in openings and openings[layer]:
            if not tiles_exactly(boxes, blocked[layer]):
                fail(f"obstructions on {layer} as read do not cover exactly the die outline less its pin openings")
        elif not covers_exactly(boxes, outline):
            fail(f"obstructions on {layer} as read do not cover exactly the die outline")
    if set(layers) != set(written["obs"]):
        fail(f"obstructions read on {sorted(layers)}, written on {sorted(written['obs'])}")
    signal_shapes = [row for row in facts["lef_shape"] if row[0] in lef_pins]
    misplaced = [row[0] for row in signal_shapes
                 if not on_outline(tuple(float(value) for value in row[2:6]), blocked.get(row[1], outline))]
    if misplaced:
        fail(f"{len(misplaced)} pin shapes are neither on the die's edge nor at an opening to it, "
             f"first {misplaced[0]}")
    print(f"outline: obstructions read on {len(layers)} layers, "
          f"{len(signal_shapes)} pin shapes checked against the edge")

    # port slack
    tolerance = args.tolerance_ps
    compared = defaultdict(list)
    table = {}
    beyond = []
    only_liberty = defaultdict(int)
    untimed = defaultdict(list)
    hidden = []
    for corner, (corner_facts, slack, excepted, scale, targets) in results.items():
        for name, late, early in corner_facts["slack"]:
            if name not in bits:
                fail(f"{corner}: slack for unknown port {name}")
                continue
            for side, value in (("max", late), ("min", early)):
                try:
                    liberty_ps = float(value) * scale
                except ValueError:
                    fail(f"{corner}: unparsed slack {value} at {name}")
                    continue
                has_liberty = abs(liberty_ps) < NO_SLACK
                signoff_ns = slack.get(name, {}).get(side)
                check = "setup" if side == "max" else "hold"
                key = (bits[name], check)
                if name in excepted:
                    continue
                if signoff_ns is None and not has_liberty:
                    untimed[(corner, check)].append(name)
                    continue
                if signoff_ns is None:
                    only_liberty[(corner, check)] += 1
                    continue
                if not has_liberty:
                    fail(f"{corner} {check} at {name}: sign-off has {signoff_ns * 1000:.1f} ps, the Liberty no path")
                    continue
                difference = liberty_ps - signoff_ns * 1000.0
                compared[(corner,) + key].append(difference)
                table[(name, check, corner)] = (liberty_ps, signoff_ns * 1000.0)
                if abs(difference) > tolerance:
                    # A report by endpoint shows a path only where it is the endpoint's worst, so
                    # sign-off can miss a port's worst path that ends beside a worse one. That
                    # stands where the flow's timing finds sign-off's figure among the endpoints'
                    # worst paths and the Liberty's at the port's own worst. With the model's margin
                    # below that worst, a hidden path only 3 ps under sign-off's also lands here.
                    worst, shown = targets.get(name, {}).get(side, (None, None))
                    if (worst is not None and abs(shown - signoff_ns * 1000.0) <= tolerance
                            and abs(liberty_ps - worst) <= tolerance and worst < shown):
                        hidden.append(f"{corner} {check} at {name}: Liberty {liberty_ps:.1f} ps is the port's worst path, "
                                      f"{shown - worst:.1f} ps below sign-off's {signoff_ns * 1000.0:.1f}, whose report "
                                      f"shows it at no endpoint")
                        continue
                    beyond.append((abs(difference), corner, check, name, liberty_ps, signoff_ns * 1000.0))
        for name in sorted(excepted):
            notes.append(f"{corner}: {name} left out, sign-off bounds it with an exception to an inner pin")

    print()
    print(f"{'port':20} {'check':6} {'Liberty ss':>11} {'sign-off SS':>12} {'Liberty ff':>11} {'sign-off FF':>12}  (ps)")
    for name in TABLE_PORTS[mode]:
        for check in ("setup", "hold"):
            cells = []
            for corner in CORNERS:
                liberty_ps, signoff_ps = table.get((name, check, corner), (None, None))
                cells += ["-" if liberty_ps is None else f"{liberty_ps:.1f}", "-" if signoff_ps is None else f"{signoff_ps:.1f}"]
            print(f"{name:20} {check:6} {cells[0]:>11} {cells[1]:>12} {cells[2]:>11} {cells[3]:>12}")

    print()
    print(f"{'corner':6} {'ports':7} {'check':6} {'compared':>8} {'median':>8} {'least':>8} {'most':>8} {'failing':>7}  (Liberty less sign-off, ps)")
    for (corner, direction, check), values in sorted(compared.items()):
        over = sum(1 for entry in beyond if entry[1:3] == (corner, check) and bits[entry[3]] == direction)
        print(f"{corner:6} {direction:7} {check:6} {len(values):8} {statistics.median(values):8.1f} "
              f"{min(values):8.1f} {max(values):8.1f} {over:7}")
    for (corner, check), names in sorted(untimed.items()):
        groups = defaultdict(int)
        for name in names:
            groups[name.split("[")[0] + ("[]" if "[" in name else "")] += 1
        notes.append(f"{corner} {check}: {len(names)} port bits have no figure in sign-off or the model: "
                     + ", ".join(name if count == 1 and not name.endswith("[]") else f"{name[:-2]} ({count} bits)"
                                 for name, count in sorted(groups.items())))
    for (corner, check), count in sorted(only_liberty.items()):
        notes.append(f"{corner} {check}: {count} ports have a Liberty path but start no worst path in sign-off's report")
    for text in hidden:
        notes.append(text)
    if not compared:
        fail("no port slack was compared")
    for corner in CORNERS:
        for check in ("setup", "hold"):
            over = sorted((entry for entry in beyond if entry[1:3] == (corner, check)), reverse=True)
            if over:
                _, _, _, name, liberty_ps, signoff_ps = over[0]
                fail(f"{corner} {check}: {len(over)} port slacks differ from sign-off's by over {tolerance:g} ps, "
                     f"worst {name} at {liberty_ps:.1f} against {signoff_ps:.1f}")

    print()
    for note in notes:
        print(f"note: {note}")
    print(f"views check: {'FAIL' if failures else 'PASS'}, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"views check: FAIL, {error}")
        sys.exit(1)
