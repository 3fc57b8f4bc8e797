import re
import sys


def drop_ports(text, top, ports):
    header = re.search(r"module\s+\\?" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"{top} has no port {' '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    for port in ports:
        body, count = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"wire\1" + port + ";", body)
        if count != 1:
            sys.exit(f"no output declaration of {port}")
    return text[:header.start(1)] + kept + text[header.end(1):body_start] + body + text[body_end:]


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: drop_port.py NETLIST OUT TOP PORT..")
    source, target, top = sys.argv[1:4]
    with open(source) as netlist:
        text = netlist.read()
    with open(target, "w") as out:
        out.write(drop_ports(text, top, sys.argv[4:]))


main()
