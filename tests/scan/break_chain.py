import argparse
import re
import sys

SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
PIN = r"(\.{pin}\s*\(\s*)([^()]*?)(\s*\))"


def chain_flops(report, index):
    with open(report) as lines:
        for line in lines:
            fields = line.split()
            if fields[:2] == ["chain", str(index)]:
                return fields[2:]
    sys.exit(f"no chain {index} in {report}")


def instance_span(text, name):
    token = re.escape(name) if SIMPLE_NAME.match(name) else re.escape("\\" + name) + r"(?=\s)"
    match = re.search(r"(?<=\s)" + token + r"\s*\(", text)
    if not match:
        sys.exit(f"no instance {name}")
    end = text.index(";", match.end())
    return match.start(), end


def pin_connection(text, name, pin):
    start, end = instance_span(text, name)
    match = re.compile(PIN.format(pin=pin)).search(text, start, end)
    if not match:
        sys.exit(f"{name} has no pin {pin}")
    return match


def set_pin(text, name, pin, net):
    match = pin_connection(text, name, pin)
    return text[:match.start(2)] + net + text[match.end(2):]


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a stitched netlist with one chain broken.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--report", required=True, help="chain report of the scan trace")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--stage", type=int, default=1)
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--swap", type=int, metavar="STAGE", help="swap the scan inputs of two stages")
    action.add_argument("--cut", action="store_true", help="leave the scan input of one stage open")
    action.add_argument("--hold-gate", metavar="INSTANCE", help="tie the test enable of a clock gate low")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    flops = chain_flops(args.report, args.chain)
    if args.swap is not None:
        first = flops[args.stage]
        second = flops[args.swap]
        first_net = pin_connection(text, first, "SI").group(2)
        second_net = pin_connection(text, second, "SI").group(2)
        text = set_pin(text, first, "SI", second_net)
        text = set_pin(text, second, "SI", first_net)
        change = f"scan inputs of {first} and {second} swapped"
    elif args.cut:
        text = set_pin(text, flops[args.stage], "SI", "")
        change = f"scan input of {flops[args.stage]} left open"
    else:
        text = set_pin(text, args.hold_gate, "SE", "1'b0")
        change = f"test enable of {args.hold_gate} tied low"

    with open(args.output, "w") as out:
        out.write(text)
    print(f"break-chain: {change}")


if __name__ == "__main__":
    main()
