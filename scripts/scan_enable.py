#!/usr/bin/env python3
"""Times scan_en on a routed layout in the shift mode, with its constant lifted, at SS and FF.

Sign-off holds scan_en constant in both modes, so these are figures for the level
above: the delay of the scan-enable network to the scan flops and clock gates of
each clock, its slew against the Liberty limit, the worst setup and hold slack at
those pins, and the window around each clock edge in which scan_en must not change.
"""

import argparse
import glob
import gzip
import os
import re
import shlex
import subprocess
import sys
from collections import defaultdict

CORNERS = {"ss": "SS", "ff": "FF"}
GROUPS = [("clk", "flop"), ("clk", "gate"), ("pclk", "flop"), ("pclk", "gate")]
NAMES = {"flop": "scan-enable pins of the scan flops", "gate": "test-enable pins of the clock gates"}


class MeasureError(Exception):
    pass


def liberty_limits(lib_dir, tag):
    """{(cell, pin): max_transition in ps} of every input pin in the corner's cell libraries."""
    limits = {}
    paths = sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_*_{tag}_nldm_*.lib*")))
    if not paths:
        raise MeasureError(f"no {tag} cell library in {lib_dir}")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        default = re.search(r"default_max_transition\s*:\s*([\d.]+)", text)
        for cell in re.finditer(r"^\s*cell\s*\(\s*(\w+)\s*\)\s*\{(.*?)(?=^\s*cell\s*\(|\Z)", text, re.M | re.S):
            for pin in re.finditer(r"^\s*pin\s*\(\s*(\w+)\s*\)\s*\{(.*?)(?=^\s*pin\s*\(|\Z)", cell.group(2), re.M | re.S):
                if not re.search(r"direction\s*:\s*input", pin.group(2)):
                    continue
                limit = re.search(r"max_transition\s*:\s*([\d.]+)", pin.group(2)) or default
                if limit:
                    limits[(cell.group(1), pin.group(1))] = float(limit.group(1))
    return limits


def run_corner(args, corner):
    table = os.path.join(args.out, f"scan_enable_{corner}.tsv")
    if os.path.exists(table):
        os.remove(table)
    environment = dict(os.environ, BACKEND_DIR=args.backend, SCAN_ENABLE_CORNER=corner, SCAN_ENABLE_DIR=args.out,
                       SCAN_ENABLE_SDC=args.sdc)
    log_path = os.path.join(args.out, f"scan_enable_{corner}.log")
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(shlex.split(args.run) + [args.script], stdout=log, stderr=subprocess.STDOUT,
                                    env=environment, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    if status != 0 or not os.path.exists(table):
        raise MeasureError(f"{corner} session ended with status {status}, see {log_path}")
    rows = []
    complete = False
    clocks = {}
    with open(table) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields == ["done"]:
                complete = True
            elif fields[0] == "clock" and len(fields) == 3:
                clocks[fields[1]] = float(fields[2])
            elif len(fields) == len(header):
                rows.append(dict(zip(header, fields)))
            else:
                raise MeasureError(f"{table}: unparsed line {line.strip()}")
    if not complete:
        raise MeasureError(f"{table}: the session stopped before its last line")
    return rows, clocks


def number(text):
    return float(text) if text not in {"", "INF", "-INF"} else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--backend", required=True, help="folder of the routed layout and its views")
    parser.add_argument("--sdc", required=True, help="the level's shift-mode constraints")
    parser.add_argument("--lib-dir", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", required=True, help="command that runs a Tcl script of OpenROAD in batch")
    parser.add_argument("--script", default="scripts/scan_enable.tcl")
    parser.add_argument("--budget-ps", type=float, default=4000.0, help="the shift budget that scan_en is given")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    worst = {}
    negative = []
    print(f"scan_en in the shift mode, budget {args.budget_ps:g} ps max and 0 min from the mean arrival of each clock")
    for corner, tag in CORNERS.items():
        rows, clocks = run_corner(args, corner)
        limits = liberty_limits(args.lib_dir, tag)
        groups = defaultdict(list)
        for row in rows:
            groups[(row["clock"], row["kind"])].append(row)
        others = [row for row in rows if row["kind"] == "other" or row["clock"] not in clocks]
        for row in others:
            print(f"{tag}: scan_en also reaches {row['pin']} ({row['cell']}, {row['clock'] or 'no clock'})")
        print()
        print(f"{tag} {'pins':34} {'count':>6} {'delay from the port':>22} {'worst slew':>22} "
              f"{'worst setup':>12} {'worst hold':>11}")
        for clock, kind in GROUPS:
            members = groups.get((clock, kind), [])
            if not members:
                if (clock, kind) in {("clk", "flop"), ("clk", "gate"), ("pclk", "flop")}:
                    raise MeasureError(f"{tag}: scan_en reaches no {NAMES[kind]} on {clock}")
                continue
            early = [number(row["early_delay"]) for row in members if number(row["early_delay"]) is not None]
            late = [number(row["late_delay"]) for row in members if number(row["late_delay"]) is not None]
            slews = []
            for row in members:
                key = (row["cell"], row["pin"].rsplit("/", 1)[-1])
                if key not in limits:
                    raise MeasureError(f"{tag}: no Liberty slew limit for {key[1]} of {key[0]}")
                slews.append((float(row["slew"]), limits[key], row["pin"]))
            setups = [(number(row["setup"]), row["pin"]) for row in members if number(row["setup"]) is not None]
            holds = [(number(row["hold"]), row["pin"]) for row in members if number(row["hold"]) is not None]
            if len(setups) != len(members) or len(holds) != len(members) or not early or not late:
                raise MeasureError(f"{tag}: {len(members) - min(len(setups), len(holds))} {NAMES[kind]} on {clock} "
                                   f"have no setup or hold path from scan_en")
            slew, limit, slew_pin = max(slews, key=lambda item: item[0] / item[1])
            setup, setup_pin = min(setups)
            hold, hold_pin = min(holds)
            label = f"{clock} {NAMES[kind]}"
            print(f"{tag} {label:34} {len(members):6} {min(early):9.1f} to {max(late):7.1f} ps "
                  f"{slew:7.1f} of {limit:5.0f} ps {'':4} {setup:9.1f} ps {hold:8.1f} ps")
            print(f"{tag} {'':34} {'':6} worst slew at {slew_pin}, setup at {setup_pin}, hold at {hold_pin}")
            for value, pin, side in ((setup, setup_pin, "setup"), (hold, hold_pin, "hold")):
                if value < 0:
                    negative.append(f"{tag} {side} {value:.1f} ps at {pin}")
            if slew > limit:
                negative.append(f"{tag} slew {slew:.1f} ps over the limit of {limit:g} ps at {slew_pin}")
            entry = worst.setdefault(clock, {"setup": (1e9, ""), "hold": (1e9, ""), "period": clocks[clock]})
            entry["setup"] = min(entry["setup"], (setup, f"{setup_pin} at {tag}"))
            entry["hold"] = min(entry["hold"], (hold, f"{hold_pin} at {tag}"))
        print()

    # The budget counts from each clock's mean arrival at the registers, which the hand-off
    # constraints carry. A change of scan_en that reaches the pin budget + slack after an edge
    # still meets setup at the next edge, and one that reaches it -slack(hold) after an edge
    # still meets hold at that edge.
    print("window around each clock edge, at the block's scan_en pin, counted from the clock's mean arrival:")
    for clock in ("clk", "pclk"):
        entry = worst[clock]
        setup, setup_where = entry["setup"]
        hold, hold_where = entry["hold"]
        before = entry["period"] - args.budget_ps - setup
        after = -hold
        print(f"{clock}: scan_en must be stable from {before:.1f} ps before to {after:.1f} ps after each edge "
              f"(setup from {setup_where}, hold from {hold_where})")
    if negative:
        print()
        for text in negative:
            print(f"negative: {text}")
    print(f"scan enable: {'figures with ' + str(len(negative)) + ' negative' if negative else 'figures, none negative'}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (MeasureError, OSError, ValueError, KeyError) as error:
        print(f"scan enable: FAIL, {error}")
        sys.exit(1)
