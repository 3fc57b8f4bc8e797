#!/usr/bin/env python3
"""Edits a copy of a hand-off timing model in place, for the views check's self-test.

    edit_model.py move LIB PIN setup|hold PS      adds PS to every constraint value of the pin's setup or hold arcs
    edit_model.py uncalibrate LIB PIN RAW_LIB     gives the pin the timing groups of the router's model
"""

import re
import sys

KINDS = {"setup": "setup_rising", "hold": "hold_rising"}


def pin_span(lines, pin):
    """First and last line of the pin's group."""
    for number, line in enumerate(lines):
        if re.match(rf'\s*pin\("{re.escape(pin)}"\)\s*\{{', line):
            depth = 0
            for last in range(number, len(lines)):
                depth += lines[last].count("{") - lines[last].count("}")
                if depth == 0:
                    return number, last
    raise SystemExit(f"edit model: no pin {pin}")


def timing_spans(lines, first, last):
    """(first, last, timing type) of every timing group between two lines."""
    spans = []
    number = first
    while number <= last:
        if re.match(r"\s*timing\(\)\s*\{", lines[number]):
            depth = 0
            end = number
            kind = None
            while True:
                depth += lines[end].count("{") - lines[end].count("}")
                match = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", lines[end])
                if match:
                    kind = match.group(1)
                if depth == 0:
                    break
                end += 1
            spans.append((number, end, kind))
            number = end
        number += 1
    return spans


def move(lines, pin, side, picoseconds):
    first, last = pin_span(lines, pin)
    moved = 0
    for start, end, kind in timing_spans(lines, first, last):
        if kind != KINDS[side]:
            continue
        for number in range(start, end + 1):
            if '"' in lines[number] and re.search(r"\d", lines[number]):
                head, _, after = lines[number].partition('"')
                body, _, rest = after.rpartition('"')
                values = [float(value) + picoseconds for value in body.split(",")]
                lines[number] = head + '"' + ",".join(f"{value:.3f}" for value in values) + '"' + rest
                moved += 1
    if not moved:
        raise SystemExit(f"edit model: {pin} has no {side} arc")
    print(f"edit model: {moved} table rows of {pin} {side} moved by {picoseconds:g} ps")
    return lines


def uncalibrate(lines, pin, raw_path):
    raw = open(raw_path).read().split("\n")
    raw_first, raw_last = pin_span(raw, pin)
    raw_groups = [raw[start:end + 1] for start, end, _ in timing_spans(raw, raw_first, raw_last)]
    first, last = pin_span(lines, pin)
    spans = timing_spans(lines, first, last)
    if not spans or not raw_groups:
        raise SystemExit(f"edit model: {pin} has no timing groups to replace")
    kept = lines[:spans[0][0]]
    for group in raw_groups:
        kept += group
    kept += lines[spans[-1][1] + 1:]
    print(f"edit model: {len(spans)} timing groups of {pin} replaced by the router's {len(raw_groups)}")
    return kept


def main():
    action, path = sys.argv[1:3]
    lines = open(path).read().split("\n")
    if action == "move":
        pin, side, picoseconds = sys.argv[3], sys.argv[4], float(sys.argv[5])
        lines = move(lines, pin, side, picoseconds)
    elif action == "uncalibrate":
        lines = uncalibrate(lines, sys.argv[3], sys.argv[4])
    else:
        raise SystemExit(f"edit model: no action {action}")
    open(path, "w").write("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
