"""usage: swap_pins.py NETLIST OUT INSTANCE PIN PIN, where INSTANCE may be driver:FLOP/D for the gate that drives that pin"""

import re
import sys


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    source, target, instance, first, second = sys.argv[1:]
    with open(source) as netlist:
        text = netlist.read()
    if instance.startswith("driver:"):
        flop, pin = instance[len("driver:"):].split("/")
        start = text.find(f" {flop} (")
        found = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:text.index(");", start)]) if start >= 0 else None
        if not found:
            sys.exit(f"no pin {pin} of {flop} in {source}")
        driver = re.search(r"\s(\S+) \((?:[^;]*?)\.Y\(" + re.escape(found.group(1)) + r"\)", text)
        if not driver:
            sys.exit(f"no gate drives {found.group(1)}")
        instance = driver.group(1)
    start = text.find(f" {instance} (")
    if start < 0:
        sys.exit(f"no instance {instance} in {source}")
    end = text.index(");", start)
    cell = text[start:end]
    nets = {}
    for pin in (first, second):
        found = re.search(r"\." + pin + r"\(([^()]*)\)", cell)
        if not found:
            sys.exit(f"{instance} has no pin {pin}")
        nets[pin] = found.group(1)
    swapped = re.sub(r"\.(" + first + "|" + second + r")\(([^()]*)\)",
                     lambda match: f".{match.group(1)}({nets[second if match.group(1) == first else first]})", cell)
    with open(target, "w") as out:
        out.write(text[:start] + swapped + text[end:])
    print(f"swap_pins: {instance} {first} now reads {nets[second]}, {second} reads {nets[first]}")


main()
