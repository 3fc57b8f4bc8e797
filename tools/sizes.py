import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\(")
USAGE = re.compile(r"^\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$")


def cell_areas(report):
    areas = {}
    with open(report) as lines:
        for line in lines:
            match = USAGE.match(line)
            if match:
                count, area, cell = match.groups()
                areas[cell] = float(area) / int(count)
    return areas


def unit_of(name):
    parts = name.lstrip("\\").split(".")
    if len(parts) == 1:
        return "top level"
    if parts[0] == "u_datapath" and len(parts) > 2 and parts[1].startswith("u_"):
        return parts[0] + "." + parts[1]
    return parts[0]


def count(netlist, areas):
    units = defaultdict(lambda: [0, 0, 0.0])
    macros = [0, 0.0]
    with open(netlist) as lines:
        for line in lines:
            match = INSTANCE.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
                continue
            cell, name = match.groups()
            if cell not in areas:
                sys.exit(f"{netlist}: no area for {cell}")
            if cell.startswith("fakeram"):
                macros[0] += 1
                macros[1] += areas[cell]
                continue
            unit = units[unit_of(name)]
            unit[0] += 1
            unit[1] += cell.startswith("DFF")
            unit[2] += areas[cell]
    return units, macros


def main():
    if len(sys.argv) < 3 or len(sys.argv) % 2 == 0:
        sys.exit("usage: sizes.py LABEL:NETLIST USAGE_REPORT ..")
    runs = []
    for spec, report in zip(sys.argv[1::2], sys.argv[2::2]):
        label, netlist = spec.split(":", 1)
        runs.append((label, *count(netlist, cell_areas(report))))
    names = sorted({unit for _, units, _ in runs for unit in units})
    header = "unit".ljust(28) + "".join(f"{label + ' cells':>14}{'flops':>8}{'area um2':>11}" for label, _, _ in runs)
    print(header)
    for unit in names + ["total"]:
        row = unit.ljust(28)
        for _, units, _ in runs:
            cells, flops, area = (units.get(unit, [0, 0, 0.0]) if unit != "total"
                                  else [sum(u[i] for u in units.values()) for i in range(3)])
            row += f"{cells:>14}{flops:>8}{area:>11.1f}"
        print(row)
    print("sram macros".ljust(28) + "".join(f"{m[0]:>14}{'':>8}{m[1]:>11.1f}" for _, _, m in runs))


main()
