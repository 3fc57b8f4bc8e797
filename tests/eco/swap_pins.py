"""usage: swap_pins.py NETLIST OUT (INSTANCE | driver:NET | driver:FLOP/PIN) PIN (PIN | net:NAME)"""

import re
import sys


def pin_net(cell, pin):
    found = re.search(r"\." + pin + r"\(([^()]*)\)", cell)
    return found.group(1) if found else None


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    source, target, instance, first, second = sys.argv[1:]
    with open(source) as netlist:
        text = netlist.read()
    # the gate that drives a net, or a pin of a flop
    if instance.startswith("driver:"):
        net = instance[len("driver:"):]
        if "/" in net:
            flop, pin = net.split("/")
            start = text.find(f" {flop} (")
            net = pin_net(text[start:text.index(");", start)], pin) if start >= 0 else None
            if net is None:
                sys.exit(f"no pin {pin} of {flop} in {source}")
        driver = re.search(r"\s(\S+) \((?:[^;]*?)\.Y\(" + re.escape(net) + r"\)", text)
        if not driver:
            sys.exit(f"no gate drives {net}")
        instance = driver.group(1)
    start = text.find(f" {instance} (")
    if start < 0:
        sys.exit(f"no instance {instance} in {source}")
    end = text.index(");", start)
    cell = text[start:end]
    old = pin_net(cell, first)
    if old is None:
        sys.exit(f"{instance} has no pin {first}")
    # one pin moved to another net, or two pins swapped
    if second.startswith("net:"):
        new = second[len("net:"):]
        if not re.search(r"\b(?:wire|input|output)\s+(?:\[[^\]]*\]\s*)?" + re.escape(new) + r"\s*;", text):
            sys.exit(f"no net {new} in {source}")
        changed = cell.replace(f".{first}({old})", f".{first}({new})")
        print(f"swap_pins: {instance} {first} now reads {new} in place of {old}")
    else:
        other = pin_net(cell, second)
        if other is None:
            sys.exit(f"{instance} has no pin {second}")
        changed = re.sub(r"\.(" + first + "|" + second + r")\(([^()]*)\)",
                         lambda match: f".{match.group(1)}({other if match.group(1) == first else old})", cell)
        print(f"swap_pins: {instance} {first} now reads {other}, {second} reads {old}")
    with open(target, "w") as out:
        out.write(text[:start] + changed + text[end:])


main()
