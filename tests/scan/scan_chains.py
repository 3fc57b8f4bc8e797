import argparse
import fnmatch
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<line_comment>//[^\n]*)
  | (?P<block_comment>/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<symbol>.)
""", re.S | re.X)

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


class Netlist:

    def __init__(self):
        self.ports = {}
        self.buses = {}
        self.instances = {}
        self.parent = {}

    # nets joined by assign statements share one representative
    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            following = self.parent.get(net, net)
            self.parent[net] = root
            net = following
        return root

    def join(self, a, b):
        a = self.find(a)
        b = self.find(b)
        if a != b:
            self.parent[a] = b


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "line_comment", "block_comment", "attribute"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append((kind, value))
    return tokens


class Parser:

    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "")

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            raise SyntaxError("unexpected end of the netlist")
        if expected is not None and token[1] != expected:
            raise SyntaxError(f"expected '{expected}', found '{token[1]}' at token {self.position}")
        self.position += 1
        return token[1]

    def skip_statement(self):
        depth = 0
        while True:
            value = self.take()
            if value in "([{":
                depth += 1
            elif value in ")]}":
                depth -= 1
            elif value == ";" and depth == 0:
                return

    def number(self):
        kind, value = self.peek()
        if kind != "number":
            raise SyntaxError(f"expected a number, found '{value}' at token {self.position}")
        self.take()
        return int(value)

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    # bit nets of a connection, most significant first, with None for a constant bit
    def expression(self, netlist):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.number()
                inner = self.expression(netlist)
                self.take("}")
                return inner * count
            bits = self.expression(netlist)
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression(netlist)
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            width = int(value.split("'")[0]) if "'" in value and value.split("'")[0] else 1
            return [None] * width
        if kind != "name":
            raise SyntaxError(f"unexpected '{value}' in a connection at token {self.position}")
        self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = self.number()
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = self.number()
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
        if value in netlist.buses:
            high, low = netlist.buses[value]
            step = -1 if high >= low else 1
            return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
        return [value]

    def module(self, top):
        netlist = Netlist()
        while True:
            kind, value = self.peek()
            if kind == "end":
                raise SyntaxError(f"no module {top}")
            self.take()
            if value == "module" and self.peek()[1] == top:
                break
        self.take(top)
        if self.peek()[1] == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                value = self.take()
                depth += {"(": 1, ")": -1}.get(value, 0)
        self.skip_statement()

        while True:
            kind, value = self.peek()
            if value == "endmodule":
                return netlist
            if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(netlist)
            elif value == "assign":
                self.assignment(netlist)
            elif kind == "name" and (self.peek(1)[0] == "name" or self.peek(1)[1] == "#"):
                self.instance(netlist)
            else:
                self.skip_statement()

    def declaration(self, netlist):
        direction = self.take()
        if self.peek()[1] in ("wire", "logic", "reg"):
            self.take()
        bus = self.range()
        while True:
            name = self.take()
            if bus is not None:
                netlist.buses[name] = bus
            if direction in ("input", "output", "inout"):
                netlist.ports[name] = direction
            if self.take() == ";":
                return

    def assignment(self, netlist):
        self.take("assign")
        while True:
            left = self.expression(netlist)
            self.take("=")
            right = self.expression(netlist)
            for a, b in zip(left, right):
                if a is not None and b is not None:
                    netlist.join(a, b)
            if self.take() == ";":
                return

    def instance(self, netlist):
        cell = self.take()
        if self.peek()[1] == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                value = self.take()
                depth += {"(": 1, ")": -1}.get(value, 0)
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(netlist) if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in netlist.instances:
            raise SyntaxError(f"instance {name} is declared twice")
        netlist.instances[name] = (cell, pins)


class Connectivity:

    def __init__(self, netlist):
        self.netlist = netlist
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        self.port_bits = {}
        self.input_ports = {}
        for name, (cell, pins) in netlist.instances.items():
            for pin, bits in pins.items():
                if len(bits) != 1 or bits[0] is None:
                    continue
                net = netlist.find(bits[0])
                if pin in OUTPUT_PINS:
                    self.drivers[net].append((name, pin))
                else:
                    self.loads[net].append((name, pin))
        for port, direction in netlist.ports.items():
            bus = netlist.buses.get(port)
            bits = [port] if bus is None else [f"{port}[{bit}]" for bit in range(min(bus), max(bus) + 1)]
            for bit in bits:
                self.port_bits[bit] = netlist.find(bit)
                if direction == "input":
                    self.input_ports.setdefault(self.port_bits[bit], bit)

    def cell(self, name):
        return self.netlist.instances[name][0]

    def pin_net(self, name, pin):
        bits = self.netlist.instances[name][1].get(pin)
        if not bits or len(bits) != 1 or bits[0] is None:
            return None
        return self.netlist.find(bits[0])

    def tied_low(self, net):
        drivers = self.drivers.get(net, [])
        return len(drivers) == 1 and drivers[0][1] == "L" and self.cell(drivers[0][0]).startswith("TIELO")

    def is_scan_flop(self, name):
        pins = self.netlist.instances[name][1]
        return "SI" in pins and "SE" in pins and ("QN" in pins or "Q" in pins)

    # scan inputs and scan_out bits reached from a net through buffers and inverters
    def forward(self, net, out_ports):
        reached = []
        seen = set()
        pending = [(net, 0)]
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in out_ports.get(net, ()):
                reached.append(("port", port, inversions))
            for name, pin in self.loads[net]:
                cell = self.cell(name)
                if pin == "SI" and self.is_scan_flop(name):
                    reached.append(("flop", name, inversions))
                elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                    output = self.pin_net(name, "Y")
                    if output is not None:
                        pending.append((output, inversions + (1 if INVERTER.match(cell) else 0)))
        return reached

    # the port that a clock or enable pin is fed from, through buffers, inverters and clock gates
    def source_port(self, net, cache):
        path = []
        inversions = 0
        while True:
            if net in cache:
                port, more = cache[net]
                result = (port, inversions + more) if port else (None, 0)
                break
            if net in self.input_ports:
                result = (self.input_ports[net], inversions)
                break
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                result = (None, 0)
                break
            name, pin = drivers[0]
            cell = self.cell(name)
            path.append((net, inversions))
            if CLOCK_GATE.match(cell) and pin == "GCLK":
                following = self.pin_net(name, "CLK")
            elif BUFFER.match(cell) or INVERTER.match(cell):
                following = self.pin_net(name, "A")
                inversions += 1 if INVERTER.match(cell) else 0
            else:
                result = (None, 0)
                break
            if following is None or len(path) > 10000:
                result = (None, 0)
                break
            net = following
        port, total = result
        for visited, before in path:
            cache[visited] = (port, total - before) if port else (None, 0)
        return result


def trace_chain(connectivity, index, scan_in, scan_out, out_ports, taken, clock_cache, clock):
    flops = []
    inversions = 0
    net = connectivity.port_bits.get(f"{scan_in}[{index}]")
    if net is None:
        return flops, inversions, f"no port {scan_in}[{index}]"
    while True:
        reached = connectivity.forward(net, out_ports)
        if not reached:
            where = flops[-1] if flops else f"{scan_in}[{index}]"
            return flops, inversions, f"ends after {where} without reaching a scan input or {scan_out}[{index}]"
        if len(reached) > 1:
            names = ", ".join(name for _, name, _ in reached[:4])
            return flops, inversions, f"forks after {flops[-1] if flops else scan_in} to {names}"
        kind, name, extra = reached[0]
        inversions += extra
        if kind == "port":
            if name != f"{scan_out}[{index}]":
                return flops, inversions, f"reaches {name} instead of {scan_out}[{index}]"
            if not flops:
                return flops, inversions, "has no flop"
            return flops, inversions, None
        if name in taken:
            return flops, inversions, f"reaches {name} again, already on chain {taken[name]}"
        taken[name] = index
        flops.append(name)
        source, clock_inversions = connectivity.source_port(connectivity.pin_net(name, "CLK"), clock_cache)
        if source != clock or clock_inversions % 2:
            edge = "inverted " if source and clock_inversions % 2 else ""
            return flops, inversions, f"{name} is clocked by {edge}{source or 'no port'}, not {clock}"
        if connectivity.pin_net(name, "QN") is not None:
            net = connectivity.pin_net(name, "QN")
            inversions += 1
        elif connectivity.pin_net(name, "Q") is not None:
            net = connectivity.pin_net(name, "Q")
        else:
            return flops, inversions, f"{name} drives nothing"


def read_used_spares(path):
    used = []
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) > 1:
                raise SyntaxError(f"{path} line {number}: more than one instance name")
            if fields[0] in used:
                raise SyntaxError(f"{path} line {number}: {fields[0]} is listed twice")
            used.append(fields[0])
    return used


def write_header(path, chains, results):
    lengths = ", ".join(str(len(result[0])) for result in results)
    inverts = ", ".join(str(result[1] % 2) for result in results)
    traced = ", ".join("1" if result[2] is None else "0" for result in results)
    with open(path, "w") as header:
        header.write(f"localparam int CHAINS = {chains};\n")
        header.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
        header.write(f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{inverts}}};\n")
        header.write(f"localparam bit CHAIN_TRACED [CHAINS] = '{{{traced}}};\n")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="ccu")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--core-clock", default="clk")
    parser.add_argument("--apb-clock", default="pclk")
    parser.add_argument("--spare", default="spare_*",
                        help="names of spare flops, which stay off the chains unless listed as used")
    parser.add_argument("--used-spares", metavar="FILE",
                        help="spare flops taken into use, one instance per line, traced as chain flops")
    parser.add_argument("--header", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    used = []
    if args.used_spares is not None:
        try:
            used = read_used_spares(args.used_spares)
        except (OSError, UnicodeDecodeError, SyntaxError) as error:
            print(f"scan-shift: FAIL, cannot read the list of used spare flops, {error}")
            return 1

    with open(args.netlist) as source:
        text = source.read()
    netlist = Parser(tokenize(text)).module(args.top)
    connectivity = Connectivity(netlist)

    out_ports = defaultdict(list)
    for bit, net in connectivity.port_bits.items():
        if netlist.ports[bit.split("[")[0]] == "output" and bit.startswith(args.scan_out + "["):
            out_ports[net].append(bit)

    # chains
    taken = {}
    clock_cache = {}
    results = []
    lines = []
    for index in range(args.chains):
        clock = args.apb_clock if index == args.chains - 1 else args.core_clock
        flops, inversions, problem = trace_chain(connectivity, index, args.scan_in, args.scan_out, out_ports,
                                                 taken, clock_cache, clock)
        results.append((flops, inversions, problem))
        polarity = "inverting" if inversions % 2 else "non-inverting"
        status = "traced" if problem is None else f"NOT TRACED, {problem}"
        inverters = inversions - len(flops)
        lines.append(f"scan-shift: chain {index:2d} on {clock:4s} {len(flops):5d} flops, "
                     f"{inverters} inverter{'' if inverters == 1 else 's'} on the path, {polarity}, {status}")

    problems = [result[2] for result in results if result[2] is not None]
    scan_flops = [name for name in netlist.instances if connectivity.is_scan_flop(name)]

    # spare flops
    spares = [name for name in netlist.instances
              if fnmatch.fnmatchcase(name, args.spare) and connectivity.cell(name).startswith("SDF")]
    unknown = [name for name in used if name not in spares]
    if unknown:
        problems.append(f"{len(unknown)} listed spare flops are not spare flops of the netlist")
        lines.append(f"scan-shift: {len(unknown)} listed spare flops not found among the {args.spare} "
                     f"flops, such as {', '.join(unknown[:3])}")

    # unused spares stay off the chains with every input tied low
    unused = [name for name in spares if name not in used]
    scan_flops = [name for name in scan_flops if name not in unused]
    loose = [name for name in unused
             if not all(connectivity.tied_low(connectivity.pin_net(name, pin)) for pin in ("D", "SE", "SI"))
             or connectivity.source_port(connectivity.pin_net(name, "CLK"), {})[0] != args.core_clock
             or name in taken]
    if loose:
        problems.append(f"{len(loose)} spare flops are not tied off, such as {', '.join(loose[:3])}")
        lines.append(f"scan-shift: {len(loose)} spare flops off {args.core_clock}, with a data input not tied low "
                     f"or on a chain, such as {', '.join(loose[:3])}")
    if unused:
        lines.append(f"scan-shift: {len(unused) - len(loose)} spare flops on {args.core_clock} off the chains, "
                     f"data inputs tied low")

    # used spares are chain flops with a live data input
    for name in used:
        if name not in spares:
            continue
        idle = connectivity.tied_low(connectivity.pin_net(name, "D"))
        if name in taken and not idle:
            lines.append(f"scan-shift: used spare {name} on chain {taken[name]}")
            continue
        where = f"on chain {taken[name]}" if name in taken else "on no chain"
        problems.append(f"used spare {name} is {where}" + (" with D tied low" if idle else ""))
        lines.append(f"scan-shift: used spare {name} {where}" + (", D still tied low" if idle else ""))

    # flops that no chain reaches, and scan enables fed from elsewhere
    unchained = [name for name in scan_flops if name not in taken and name not in used]
    if unchained:
        problems.append(f"{len(unchained)} scan flops on no chain, such as {', '.join(unchained[:3])}")
        lines.append(f"scan-shift: {len(unchained)} scan flops on no chain, such as {', '.join(unchained[:3])}")
    enable_cache = {}
    wrong_enable = []
    for name in scan_flops:
        source, inversions = connectivity.source_port(connectivity.pin_net(name, "SE"), enable_cache)
        if source != args.scan_enable or inversions % 2:
            wrong_enable.append(name)
    if wrong_enable:
        problems.append(f"{len(wrong_enable)} scan enables not fed from {args.scan_enable}")
        lines.append(f"scan-shift: {len(wrong_enable)} scan flops whose SE is not fed from {args.scan_enable}, "
                     f"such as {', '.join(wrong_enable[:3])}")

    write_header(args.header, args.chains, results)
    with open(args.report, "w") as report:
        for line in lines:
            report.write(line + "\n")
        for index, (flops, _, _) in enumerate(results):
            report.write(f"chain {index} {' '.join(flops)}\n")
    for line in lines:
        print(line)
    total = sum(len(result[0]) for result in results)
    if problems:
        print(f"scan-shift: FAIL, {len(problems)} problems in {args.chains} chains of {total} flops")
        return 1
    print(f"scan-shift: traced {args.chains} chains of {total} flops, all {len(scan_flops)} scan flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
