"""usage: name_registers.py NETLIST SYNTHESIZED MAP OUT"""

import re
import sys


def escaped(name):
    return "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name + " "


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    netlist_path, synthesized_path, map_path, out_path = sys.argv[1:]
    with open(netlist_path) as source:
        text = source.read()
    with open(synthesized_path) as source:
        synthesized = source.read()
    pairs = []
    with open(map_path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2:
                sys.exit(f"{map_path}:{number}: expected an instance and a register, got '{line.strip()}'")
            pairs.append(fields)
    if not pairs:
        sys.exit(f"{map_path} names no register")

    # Each used spare flop takes the name of the register of synthesis that
    # implements its RTL register, so that the check pairs them by name.
    for instance, register in pairs:
        found = sorted(set(re.findall(r"\\(" + re.escape(register) + r"\$_[A-Z0-9_]+_) ", synthesized)))
        if len(found) != 1:
            sys.exit(f"{len(found)} registers of the synthesized netlist implement {register}")
        target = found[0]
        if escaped(target) in text:
            sys.exit(f"{target} is already in {netlist_path}")
        text, count = re.subn(r"(\s)" + re.escape(escaped(instance)) + r"\(", r"\g<1>" + escaped(target).replace("\\", "\\\\") + "(", text)
        if count != 1:
            sys.exit(f"{count} instances {instance} in {netlist_path}")
        print(f"name_registers: {instance} named {target}")

    with open(out_path, "w") as out:
        out.write(text)


main()
