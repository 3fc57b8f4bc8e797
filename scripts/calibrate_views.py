#!/usr/bin/env python3
"""Writes the hand-off timing model of one corner: the router's model with each
port's arcs moved so that, timed as a black box under the hand-off constraints,
every port gives the slack that the block's own timing gives it."""

import argparse
import os
import re
import shlex
import statistics
import subprocess
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_views import netlist_ports  # noqa: E402

SIDES = {"setup": (2, 3), "hold": (4, 5)}
CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
TABLES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}
# Away from the hand-off drivers and load the model read up to 1.8 ps optimistic,
# so every arc gives this much less slack than the block's own timing.
MARGIN_PS = 2.0
# A move beyond this is taken for a fault of the timing sessions, not of the model.
LARGEST_SHIFT = 60.0
# The router's model of the shift mode also times the reset inputs into their
# synchronizers' first stage, which the constraints take out of the hold check,
# so their hold arcs move further.
LARGEST_RESET_SHIFT = 120.0
# In function the reset inputs are bounded by exceptions that end inside the
# block. In test they reach every register through the reset selects, and
# are calibrated like any other input.
UNCALIBRATED = {"func": {"rst_n", "presetn"}, "shift": set()}


class CalibrationError(Exception):
    pass


def slack_table(path):
    """{port: {(side, transition): ps}} from a tab-separated table of port slacks."""
    table = {}
    with open(path) as handle:
        for line in handle:
            row = line.rstrip("\n").split("\t")
            if row[0] in {"port", "clock_slew"}:
                continue
            if len(row) < 6:
                raise CalibrationError(f"{path}: unparsed line {line.strip()}")
            values = {}
            for side, (rise, fall) in SIDES.items():
                for transition, column in (("rise", rise), ("fall", fall)):
                    try:
                        value = float(row[column])
                    except ValueError:
                        raise CalibrationError(f"{path}: unparsed slack {row[column]} of {row[0]}")
                    if abs(value) < 1e9:
                        values[(side, transition)] = value
            table[row[0]] = (row[1], values)
    if not table:
        raise CalibrationError(f"{path}: no ports")
    return table


def clock_slews(path):
    """{clock pin: (late, early)} slew in ps at the model's clock pins in the black-box session."""
    slews = {}
    for line in open(path):
        row = line.rstrip("\n").split("\t")
        if row[0] == "clock_slew":
            slews[row[1]] = (float(row[2]), float(row[3]))
    if not slews:
        raise CalibrationError(f"{path}: no clock pin slew")
    return slews


def templates(lines):
    """{name: (index_1, index_2)} of the library's two-dimensional table templates."""
    found = {}
    name = None
    for line in lines:
        match = re.match(r"\s*lu_table_template\((\w+)\)", line)
        if match:
            name, indices = match.group(1), {}
            continue
        match = re.match(r'\s*index_([12])\("([^"]*)"\)', line)
        if name and match:
            indices[match.group(1)] = [float(value) for value in match.group(2).split(",")]
            if len(indices) == 2:
                found[name] = (indices["1"], indices["2"])
                name = None
    return found


def interpolate(axis, values, point):
    """Linear interpolation, and extrapolation from the end segments, as the timer reads a table."""
    if len(axis) == 1:
        return values[0]
    index = 0
    while index < len(axis) - 2 and point > axis[index + 1]:
        index += 1
    x0, x1 = axis[index], axis[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (point - x0) / (x1 - x0)


def scale_group(lines, first, last, grids, slew, load, factor):
    """Scales each delay table's change around the operating point by factor, keeping its value there."""
    for number in range(first, last + 1):
        match = re.match(r"\s*(cell_rise|cell_fall)\((\w+)\)\s*\{", lines[number])
        if not match:
            continue
        if match.group(2) not in grids:
            raise CalibrationError(f"line {number + 1}: delay table {match.group(2)} is not two-dimensional")
        slews, loads = grids[match.group(2)]
        rows = []
        row_lines = []
        for following in range(number + 1, last + 1):
            if '"' in lines[following]:
                head, _, after = lines[following].partition('"')
                body, _, rest = after.rpartition('"')
                rows.append([float(value) for value in body.split(",")])
                row_lines.append((following, head, rest))
            if lines[following].strip().startswith("}"):
                break
        if len(rows) != len(slews) or any(len(row) != len(loads) for row in rows):
            raise CalibrationError(f"line {number + 1}: table does not match its template")
        at_load = [interpolate(loads, row, load) for row in rows]
        operating = interpolate(slews, at_load, slew)
        for (line_number, head, rest), row in zip(row_lines, rows):
            values = [operating + factor * (value - operating) for value in row]
            lines[line_number] = head + '"' + ",".join(f"{value:.3f}" for value in values) + '"' + rest


def constraint_figures(path):
    """Output load and the late and early cell derates of the hand-off constraints."""
    text = open(path).read()
    load = re.search(r"^set_load\s+(\S+)\s+\[all_outputs\]", text, re.M)
    late = re.search(r"^set_timing_derate\s+-late\s+(\S+)\s+-cell_delay\s*$", text, re.M)
    early = re.search(r"^set_timing_derate\s+-early\s+(\S+)\s+-cell_delay\s*$", text, re.M)
    if not (load and late and early):
        raise CalibrationError(f"{path}: no output load or cell derates")
    return float(load.group(1)), float(late.group(1)), float(early.group(1))


def view_tag(args):
    """The corner, with the mode before it for a mode other than the functional one."""
    return args.corner if args.mode == "func" else f"{args.mode}_{args.corner}"


def run_black_box(args, library, tag):
    environment = dict(os.environ, VIEW_DIR=args.view_dir, VIEW_CORNER=args.corner, VIEW_LIB=library,
                       VIEW_MODE=args.mode)
    result_path = os.path.join(args.view_dir, f"black_box_{view_tag(args)}.tsv")
    if os.path.exists(result_path):
        os.remove(result_path)
    log_path = os.path.join(args.view_dir, f"black_box_{view_tag(args)}_{tag}.log")
    with open(log_path, "w") as log:
        status = subprocess.run(shlex.split(args.run) + ["flow/views_blackbox.tcl"], stdout=log,
                                stderr=subprocess.STDOUT, env=environment, timeout=600).returncode
    if status != 0 or not os.path.exists(result_path):
        raise CalibrationError(f"black-box session ended with status {status}, see {log_path}")
    return slack_table(result_path), clock_slews(result_path)


def timing_groups(lines):
    """(pin, first line, last line, timing type, related pin) of every timing group."""
    groups = []
    pin = pin_depth = None
    start = timing_depth = None
    kind = related = None
    depth = 0
    for number, line in enumerate(lines):
        match = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
        if match:
            pin, pin_depth = match.group(1), depth
        if pin is not None and re.match(r"\s*timing\(\)\s*\{", line):
            start, timing_depth, kind, related = number, depth, None, None
        if start is not None:
            match = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
            if match:
                kind = match.group(1)
            match = re.match(r'\s*related_pin\s*:\s*"(\w+)"\s*;', line)
            if match:
                related = match.group(1)
        depth += line.count("{") - line.count("}")
        if start is not None and depth == timing_depth:
            groups.append((pin, start, number, kind, related))
            start = None
        if pin is not None and depth == pin_depth:
            pin = None
    return groups


def first_value(lines, first, last, table):
    for number in range(first, last + 1):
        if re.match(rf"\s*{table}\(", lines[number]):
            for following in lines[number + 1:last + 1]:
                numbers = re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", following.split("values", 1)[-1])
                if "values" in following and numbers:
                    return float(numbers[0])
    return None


def shift_group(lines, first, last, shifts):
    """Adds shifts[transition] to every value of the group's delay or constraint tables."""
    table = None
    for number in range(first, last + 1):
        match = re.match(r"\s*(\w+)\(\w*\)\s*\{", lines[number])
        if match:
            table = TABLES.get(match.group(1))
            continue
        if table is None or table not in shifts or '"' not in lines[number]:
            continue
        head, _, after = lines[number].partition('"')
        body, _, rest = after.rpartition('"')
        try:
            values = [float(value) + shifts[table] for value in body.split(",")]
        except ValueError:
            raise CalibrationError(f"unparsed table line {number + 1}: {lines[number].strip()}")
        lines[number] = head + '"' + ",".join(f"{value:.3f}" for value in values) + '"' + rest
        if lines[number].rstrip().endswith("}"):
            table = None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view-dir", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--run", required=True, help="command that runs a Tcl script of the router in batch")
    parser.add_argument("--top", default="ccu")
    parser.add_argument("--mode", default="func", choices=sorted(UNCALIBRATED))
    args = parser.parse_args()
    uncalibrated = UNCALIBRATED[args.mode]

    raw = os.path.join(args.view_dir, f"{args.top}_{view_tag(args)}_raw.lib")
    final = os.path.join(args.view_dir, f"{args.top}_{view_tag(args)}.lib")
    ports, order = netlist_ports(args.netlist, args.top)
    with open(os.path.join(args.view_dir, "black_box.v"), "w") as handle:
        handle.write(f"module black_box ({', '.join(order)});\n")
        for name in order:
            direction, width = ports[name]
            handle.write(f"  {direction} {'' if width is None else f'[{width[0]}:{width[1]}] '}{name};\n")
        handle.write(f"  {args.top} u_block ({', '.join(f'.{name}({name})' for name in order)});\n")
        handle.write("endmodule\n")

    target = slack_table(os.path.join(args.view_dir, f"target_{view_tag(args)}.tsv"))
    load, late_derate, early_derate = constraint_figures(
        os.path.join(args.view_dir, f"{args.top}_{args.mode}_{args.corner}.sdc"))
    lines = open(raw).read().split("\n")
    groups = timing_groups(lines)
    grids = templates(lines)
    edges = defaultdict(list)
    for pin, first, last, kind, related in groups:
        if kind == "rising_edge":
            edges[pin].append((first, last))

    def is_late(pin, first, last):
        if len(edges[pin]) != 2:
            raise CalibrationError(f"{raw}: output {pin} has {len(edges[pin])} clock arcs, not an early and a late one")
        values = [first_value(lines, start, end, "cell_rise") for start, end in edges[pin]]
        return values.index(max(values)) == edges[pin].index((first, last))

    # The router's model takes a clock arc's dependence on slew and load from the
    # output cell's own tables, without the block's derates, while its value
    # carries them. That dependence is derated here around the operating point.
    before, slews = run_black_box(args, raw, "raw")
    for pin, first, last, kind, related in groups:
        if kind == "rising_edge" and pin not in uncalibrated:
            late = is_late(pin, first, last)
            slew = slews[related][0 if late else 1]
            scale_group(lines, first, last, grids, slew, load, late_derate if late else early_derate)
    derated = os.path.join(args.view_dir, f"{args.top}_{view_tag(args)}_derated.lib")
    with open(derated, "w") as handle:
        handle.write("\n".join(lines))
    before, slews = run_black_box(args, derated, "derated")

    # shift of each port's arcs, by side and transition
    shifts = defaultdict(dict)
    for port, (direction, values) in before.items():
        if port in uncalibrated or port not in target:
            continue
        for key, value in values.items():
            if key in target[port][1]:
                shifts[port][key] = value - target[port][1][key] + MARGIN_PS

    moved = defaultdict(list)
    calibrated = set()
    for pin, first, last, kind, related in groups:
        if pin not in shifts:
            continue
        if kind in CHECKS:
            side = CHECKS[kind]
            group_shifts = {transition: shifts[pin][(side, transition)] for transition in ("rise", "fall")
                            if (side, transition) in shifts[pin]}
        elif kind == "rising_edge":
            late = is_late(pin, first, last)
            side = "setup" if late else "hold"
            sign = 1.0 if late else -1.0
            group_shifts = {transition: sign * shifts[pin][(side, transition)] for transition in ("rise", "fall")
                            if (side, transition) in shifts[pin]}
        else:
            continue
        largest = LARGEST_RESET_SHIFT if pin in UNCALIBRATED["func"] else LARGEST_SHIFT
        for transition, value in group_shifts.items():
            if abs(value) > largest:
                raise CalibrationError(f"{pin} {side} {transition}: a move of {value:.1f} ps is beyond {largest:g} ps")
            moved[(side, ports_direction(pin, before))].append(value)
            calibrated.add((pin, (side, transition)))
        shift_group(lines, first, last, group_shifts)
    with open(final, "w") as handle:
        handle.write("\n".join(lines))

    # The written model is timed again, and must now give the block's own slack.
    after, _ = run_black_box(args, final, "final")
    worst = 0.0
    for port, key in sorted(calibrated):
        if key not in after.get(port, ("", {}))[1]:
            raise CalibrationError(f"{port} {key[0]} {key[1]}: no slack in the written model")
        worst = max(worst, abs(after[port][1][key] - target[port][1][key] + MARGIN_PS))
    for (side, direction), values in sorted(moved.items()):
        print(f"{view_tag(args)} {direction} {side}: {len(values)} arcs moved, median {statistics.median(values):+.1f} ps, "
              f"from {min(values):+.1f} to {max(values):+.1f}")
    print(f"{view_tag(args)}: {len(calibrated)} arcs by port and transition; largest difference from the block's own slack "
          f"less {MARGIN_PS:g} ps after calibration {worst:.3f} ps")
    if worst > 0.05:
        raise CalibrationError(f"the written model differs from the block's own slack less {MARGIN_PS:g} ps by {worst:.3f} ps")
    return 0


def ports_direction(pin, table):
    return table[pin][0] if pin in table else "?"


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CalibrationError, OSError, ValueError) as error:
        print(f"calibrate views: {error}")
        sys.exit(1)
