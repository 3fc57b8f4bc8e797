#!/usr/bin/env python3
"""Power of a sign-off power run by kind of cell, by unit and by SRAM, and the open fraction of each clock gate and SRAM enable."""

import argparse
import json
import os
import re
import sys
from collections import defaultdict

CLOCK_HZ = 1e9 / 0.943


def kind_of(name, cell):
    if cell.startswith("fakeram"):
        return "sram"
    if cell.startswith("ICG"):
        return "clock gate"
    if name.startswith("clkbuf_") or name.endswith("_clock_buffer"):
        return "clock tree"
    if re.match(r"(SDF|DFF|DHL|DLL|ASYNC)", cell):
        return "flop"
    if re.match(r"hold\d+$", name):
        return "hold buffer"
    if re.match(r"(rebuffer|input|output|remap|split|wire|max_cap|max_length)\d+$", name):
        return "repair buffer"
    if cell.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "physical"
    return "logic"


def unit_of(name):
    parts = name.split(".")
    if len(parts) == 1:
        return "(top and repair)"
    if parts[0] == "u_datapath" and len(parts) > 2 and parts[1].startswith("u_"):
        return ".".join(parts[:2])
    return parts[0]


def group_of(pin):
    """A clock gate's group: its instance path with indices and cell folded."""
    path = pin.rsplit(".", 2)[0]
    path = re.sub(r"\\?\[\d+\\?\]", "[*]", path)
    return path


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    gates = defaultdict(list)
    enables = {}
    unread = 0
    with open(path) as stream:
        for line in stream:
            if not line.startswith('set "::so::activity('):
                continue
            match = pattern.match(line.rstrip("\n"))
            if not match:
                unread += 1
                continue
            pin, density, duty = match.group(1), float(match.group(2)), float(match.group(3))
            pin = pin.replace("\\", "")
            if pin.endswith(".GCLK"):
                gates[group_of(pin)].append(density / (2 * CLOCK_HZ))
            elif re.search(r"\.u_macro\.ce_in$", pin):
                enables[pin[: -len(".u_macro.ce_in")]] = duty
    if unread:
        raise ValueError(f"{path}: {unread} lines not read")
    return gates, enables


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="a sign-off output folder whose power check ran")
    parser.add_argument("--units", action="store_true", help="also the power of each unit by kind")
    args = parser.parse_args()

    report = json.load(open(os.path.join(args.run, "report.json")))
    figures = report.get("figures", {})
    table = os.path.join(args.run, "power", "instances.tsv")
    activity = os.path.join(args.run, "activity", "activity.tcl")
    for path in (table, activity):
        if not os.path.isfile(path):
            print(f"FAIL power breakdown: {path} is missing")
            return 1
    if "power_mw" not in figures:
        print(f"FAIL power breakdown: {args.run} has no power_mw figure")
        return 1

    by_kind = defaultdict(float)
    count_kind = defaultdict(int)
    by_unit = defaultdict(lambda: defaultdict(float))
    srams = {}
    total = 0.0
    with open(table) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            print(f"FAIL power breakdown: {table} has the header {header}")
            return 1
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                print(f"FAIL power breakdown: {table} line {number} has {len(fields)} fields")
                return 1
            name, cell = fields[0], fields[1]
            watts = float(fields[5]) * 1e3
            kind = kind_of(name, cell)
            by_kind[kind] += watts
            count_kind[kind] += 1
            by_unit[unit_of(name)][kind] += watts
            total += watts
            if kind == "sram":
                srams[name] = (cell, watts, float(fields[4]) * 1e3)

    macro_mw = figures.get("macro_power_mw", 0.0)
    estimates = figures["power_mw"] - total
    print(f"power: {figures['power_mw']:.2f} mW in sign-off, {total:.2f} mW in the instance table, "
          f"{estimates:.2f} mW of SRAM estimates added per instance")
    for key in ("internal", "switching", "leakage", "clock", "sequential", "combinational", "macro"):
        print(f"figure: {key:14} {figures.get(key + '_power_mw', float('nan')):8.2f} mW")

    print("kind: cells and mW")
    for kind in sorted(by_kind, key=lambda k: -by_kind[k]):
        print(f"kind: {kind:14} {count_kind[kind]:7d} {by_kind[kind]:8.2f}")

    print("sram: cell, mW from Liberty (clock pin, access, leakage), leakage mW, enable open")
    gates, enables = read_activity(activity)
    for name in sorted(srams):
        cell, watts, leakage = srams[name]
        wrapper = name.rsplit(".", 1)[0]
        enable = enables.get(wrapper)
        opened = f"{enable * 100:5.1f} %" if enable is not None else "unread"
        print(f"sram: {name:22} {cell:16} {watts:6.2f} {leakage:6.3f} {opened}")

    if args.units:
        print("unit: mW by kind")
        kinds = ["flop", "clock gate", "logic", "repair buffer", "hold buffer", "clock tree"]
        print("unit: " + f"{'':28}" + "".join(f"{kind:>14}" for kind in kinds) + f"{'total':>10}")
        for unit in sorted(by_unit, key=lambda u: -sum(by_unit[u].values())):
            row = by_unit[unit]
            if "sram" in row:
                continue
            print(f"unit: {unit:28}" + "".join(f"{row.get(kind, 0.0):14.2f}" for kind in kinds)
                  + f"{sum(row.values()):10.2f}")

    print("gate: group, gates, open fraction of clk cycles (mean, least, most)")
    for group in sorted(gates):
        values = gates[group]
        print(f"gate: {group:60} {len(values):4d} {sum(values) / len(values) * 100:6.1f} % "
              f"{min(values) * 100:6.1f} % {max(values) * 100:6.1f} %")
    return 0


if __name__ == "__main__":
    sys.exit(main())
