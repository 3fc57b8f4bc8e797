#!/usr/bin/env python3
"""Derives the ECO stage's hold margin from the flow's and sign-off's hold slack at FF on the same pins."""

import argparse
import glob
import math
import os
import sys


def flow_slack(path):
    """Endpoint pin and hold slack in ps, as the ECO stage writes them before its edits."""
    slack = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 2:
            raise ValueError(f"{path}:{number}: unread line")
        slack[fields[0]] = float(fields[1])
    if not slack:
        raise ValueError(f"{path} lists no endpoint")
    return slack


def signoff_slack(folder):
    """Worst hold slack in ps of each endpoint pin over sign-off's modes at FF."""
    files = sorted(glob.glob(os.path.join(folder, "timing", "*", "FF", "sta.tsv")))
    if not files:
        raise ValueError(f"{folder} holds no timing/MODE/FF/sta.tsv")
    slack = {}
    for path in files:
        found = 0
        for line in open(path):
            fields = line.rstrip("\n").split("\t")
            if fields[:3] != ["slack", "min", "hold"]:
                continue
            if len(fields) != 7:
                raise ValueError(f"{path}: unread slack line {line.strip()}")
            pin, value = fields[5], 1000.0 * float(fields[4])
            slack[pin] = min(value, slack.get(pin, math.inf))
            found += 1
        if not found:
            raise ValueError(f"{path} holds no hold slack")
    return slack, files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True, help="the ECO stage's hold slack on the routed layout")
    parser.add_argument("--signoff", required=True, help="a sign-off run's folder with the same layout's timing")
    parser.add_argument("--aim", type=float, required=True, help="hold slack that the tree and route stages aim for, ps")
    parser.add_argument("--window", type=float, default=30.0,
                        help="pins compared: those within this many ps of hold in sign-off")
    args = parser.parse_args()

    try:
        flow = flow_slack(args.flow)
        signoff, files = signoff_slack(args.signoff)
    except (OSError, ValueError) as error:
        print(f"FAIL hold margin could not run: {error}")
        return 1

    pins = [pin for pin in flow if pin in signoff and signoff[pin] < args.window]
    if not pins:
        print(f"FAIL hold margin: no pin within {args.window} ps of hold in sign-off is in the flow's list")
        return 1
    differences = sorted(((flow[pin] - signoff[pin], pin) for pin in pins), reverse=True)
    worst_difference, worst_pin = differences[0]
    mean = sum(d for d, _ in differences) / len(differences)
    margin = math.ceil(max(worst_difference, 0.0) + args.aim)
    print(f"hold margin: {len(flow)} endpoints from the flow, {len(signoff)} from sign-off ({', '.join(files)})")
    print(f"hold margin: {len(pins)} pins within {args.window} ps of hold in sign-off; the flow reads them "
          f"{mean:+.2f} ps from sign-off on average")
    for difference, pin in differences[:5]:
        print(f"hold margin: {pin}: flow {flow[pin]:.2f} ps, sign-off {signoff[pin]:.2f} ps, {difference:+.2f} ps")
    print(f"hold margin: the flow reads at most {worst_difference:.2f} ps more than sign-off (at {worst_pin}); "
          f"with the aim of {args.aim:g} ps the ECO stage's hold margin is {margin} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
