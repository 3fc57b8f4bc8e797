import argparse
import glob
import json
import os
import re
import sys

DESIGN_UNIT = re.compile(r"^\s*(?:module|package|interface)\s+(?:automatic\s+|static\s+)?([A-Za-z_]\w*)", re.M)
MODULE = re.compile(r"^\s*module\s+([A-Za-z_]\w*)", re.M)
ANSI_PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)*(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)", re.M)
NETLIST_PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)\s*;", re.M)
PARAMETER = re.compile(r"parameter\s+(?:int\s+)?([A-Za-z_]\w*)\s*=\s*([^,)\s]+)")

TOP = "ccu"
REFERENCE = "reference_"
CANDIDATE = "candidate_"

# scan chains are stitched into the layout after synthesis, so scan_out is only compared between RTL designs
NETLIST_SKIPPED = ["scan_out"]
REPORT_LIMIT = 20


def fail(message):
    sys.exit(f"lockstep: {message}")


def read(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")


def rtl_files(tree):
    files = sorted(glob.glob(os.path.join(tree, "rtl", "*.sv")))
    if not files:
        fail(f"no RTL in {tree}/rtl")
    package = [path for path in files if os.path.basename(path) == "ccu_pkg.sv"]
    return package + [path for path in files if path not in package]


def renamed_rtl(tree, prefix):
    files = rtl_files(tree)
    texts = [read(path) for path in files]
    names = sorted({name for text in texts for name in DESIGN_UNIT.findall(text)})
    if TOP not in names:
        fail(f"no module {TOP} in {tree}/rtl")
    pattern = re.compile(r"(?<![\w$])(" + "|".join(map(re.escape, names)) + r")(?![\w$])")
    out = []
    for path, text in zip(files, texts):
        out.append(f"// {path}\n" + pattern.sub(lambda match: prefix + match.group(1), text))
    return "\n".join(out), names


def module_text(text, name):
    match = re.search(r"^\s*module\s+" + re.escape(name) + r"\b.*?^\s*endmodule\b", text, re.M | re.S)
    return " ".join(match.group(0).split()) if match else None


def top_header(text):
    match = re.search(r"^\s*module\s+" + TOP + r"\b(.*?)\);", text, re.M | re.S)
    if not match:
        fail(f"no header of module {TOP}")
    return match.group(1)


def rtl_ports(text):
    header = top_header(text)
    ports = [(name, direction, width(msb, lsb)) for direction, msb, lsb, name in ANSI_PORT.findall(header)]
    parameters = PARAMETER.findall(header)
    return ports, parameters


def netlist_ports(text):
    match = re.search(r"^\s*module\s+" + TOP + r"\b.*?^\s*endmodule\b", text, re.M | re.S)
    if not match:
        fail(f"no module {TOP} in the netlist")
    return [(name, direction, width(msb, lsb)) for direction, msb, lsb, name in NETLIST_PORT.findall(match.group(0))]


def width(msb, lsb):
    return abs(int(msb) - int(lsb)) + 1 if msb else 1


def same_ports(reference, candidate, what):
    if sorted(reference) == sorted(candidate):
        return
    for port in sorted(set(reference) ^ set(candidate)):
        side = "reference" if port in reference else what
        print(f"lockstep: only the {side} has port {port[1]} {port[0]} of {port[2]} bits")
    fail(f"the {what} has other ports than the reference")


# each kit cell and SRAM model is compiled once, so a model that the candidate brings
# must either be new or match the reference's exactly
def merged_models(reference_models, candidate_models):
    known = {}
    for path in reference_models:
        text = read(path)
        for name in MODULE.findall(text):
            known[name] = (path, text)
    extra = []
    for path in candidate_models:
        text = read(path)
        names = MODULE.findall(text)
        old = [name for name in names if name in known]
        for name in old:
            if module_text(text, name) != module_text(known[name][1], name):
                fail(f"the candidate's model {name} in {path} differs from {known[name][0]}")
        if old and len(old) < len(names):
            fail(f"{path} holds new models beside ones the reference has")
        if not old:
            extra.append(path)
    return extra


def run_name(index, plusargs):
    words = dict(word[1:].split("=", 1) for word in plusargs if word.startswith("+") and "=" in word)
    name = f"{index:02d}-{words.get('test', 'run')}"
    if "seed" in words:
        name += f"-seed{words['seed']}"
    if "case" in words:
        name += f"-{words['case']}"
    return name


def write_runs(design, extra, only, out, sources):
    try:
        rows = json.loads(read(design))["bench"]["plusargs"]
    except (ValueError, KeyError, TypeError):
        fail(f"no bench plusargs in {design}")
    names = []
    for index, row in enumerate(rows, 1):
        plusargs = row.split() + extra
        name = run_name(index, plusargs)
        if only and f"+test={only}" not in plusargs:
            continue
        names.append(name)
        with open(os.path.join(out, f"{name}.f"), "w") as args:
            args.write(f"-f {sources}\n" + "".join(word + "\n" for word in plusargs))
    if not names:
        fail(f"no bench run{' of test ' + only if only else ''} in {design}")
    with open(os.path.join(out, "runs.txt"), "w") as listing:
        listing.write("".join(name + "\n" for name in names))
    return names


def port_declaration(port):
    name, direction, bits = port
    vector = f" [{bits - 1}:0]" if bits > 1 else ""
    return f"{direction} logic{vector} {name}"


def instance(module, name, parameters, ports, prefix):
    lines = [f"  {module}"]
    if parameters:
        lines[0] += " #(" + ", ".join(f".{key}({key})" for key, _ in parameters) + ")"
    lines[0] += f" {name} ("
    connections = []
    for port, direction, _ in ports:
        net = f"{prefix}{port}" if direction == "output" else port
        connections.append(f"    .{port} ({net})")
    lines.append(",\n".join(connections))
    lines.append("  );")
    return "\n".join(lines)


def wrapper(ports, parameters, netlist, data_gates):
    outputs = [port for port in ports if port[1] == "output"]
    compared = [port for port in outputs if not (netlist and port[0] in NETLIST_SKIPPED)]
    skipped = [port[0] for port in outputs if port not in compared]
    widest = max(port[2] for port in compared)
    mode = "netlist" if netlist else "rtl"

    text = ["`timescale 1ns/1ps", "", f"module {TOP}"]
    if parameters:
        text.append("#(")
        text.append(",\n".join(f"  parameter int {key} = {value}" for key, value in parameters))
        text.append(")")
    text.append("(")
    text.append(",\n".join("  " + port_declaration(port) for port in ports))
    text.append(");")
    text.append("")
    text.append(f"  localparam bit NETLIST = 1'b{int(netlist)};")
    text.append(f"  localparam int WIDEST = {widest};")
    text.append(f"  localparam int REPORT_LIMIT = {REPORT_LIMIT};")
    text.append(f"  localparam int COMPARED_OUTPUTS = {len(compared)};")
    text.append(f"  localparam int COMPARED_BITS = {sum(port[2] for port in compared)};")
    text.append("")

    text.append("  // outputs of both designs")
    for port in outputs:
        vector = f" [{port[2] - 1}:0]" if port[2] > 1 else ""
        text.append(f"  logic{vector} reference_{port[0]};")
        text.append(f"  logic{vector} candidate_{port[0]};")
    text.append("")
    text.append(instance(REFERENCE + TOP, "u_reference", parameters, ports, REFERENCE))
    text.append("")
    text.append(instance(CANDIDATE + TOP, "u_candidate", [] if netlist else parameters, ports, CANDIDATE))
    text.append("")
    text.append("  // the testbench sees the reference")
    for port in outputs:
        text.append(f"  assign {port[0]} = reference_{port[0]};")
    text.append("")
    text.append(COMPARE_CODE)
    if data_gates:
        first, last = data_gates
        text.append(GATE_CODE.replace("GATE_FIRST_STAGE", str(first)).replace("GATE_LAST_STAGE", str(last)))

    # the values from just before the edge, since the flops of either design may already have taken it
    for clock in ("clk", "pclk"):
        text.append(f"  always @(posedge {clock}) begin")
        text.append(f"    {clock}_edges++;")
        text.append(f"    if (!rst_n || !presetn)")
        text.append(f"      {clock}_edges_in_reset++;")
        for name, _, bits in compared:
            text.append(f'    compare("{name}", {bits}, $sampled(reference_{name}), $sampled(candidate_{name}), '
                        f'"{clock}", {clock}_edges);')
        text.append("  end")
        text.append("")

    text.append("  initial begin")
    text.append(f'    $display("lockstep: {mode} mode, reference {REFERENCE}{TOP} against candidate {CANDIDATE}{TOP}");')
    for name in skipped:
        text.append(f'    $display("lockstep: {name} is not compared, because the netlist carries the scan chains on it");')
    text.append("  end")
    text.append("")
    text.append("  final begin")
    text.append(f'    $display("lockstep: {len(compared)} outputs of {len(outputs)} compared'
                + (f', {", ".join(skipped)} left out' if skipped else "") + '");')
    if data_gates:
        text.append(GATE_FINAL_CODE)
    text.append(FINAL_CODE)
    text.append("  end")
    text.append("")
    text.append("endmodule")
    return "\n".join(text) + "\n"


COMPARE_CODE = """\
  longint clk_edges = 0;
  longint pclk_edges = 0;
  longint clk_edges_in_reset = 0;
  longint pclk_edges_in_reset = 0;
  int core_resets = 0;
  int apb_resets = 0;
  bit core_released = 1'b0;
  bit apb_released = 1'b0;
  longint mismatches = 0;
  longint gate_errors = 0;
  longint unknown_bits [string][3];
  longint port_mismatches [string];
  realtime port_first [string];

  always @(negedge rst_n) core_resets++;
  always @(negedge presetn) apb_resets++;
  always @(posedge rst_n) core_released = 1'b1;
  always @(posedge presetn) apb_released = 1'b1;

  function automatic string shown(logic [WIDEST-1:0] value, int bits);
    string digits = $sformatf("%h", value);
    if (bits == 1)
      return $sformatf("%b", value[0]);
    return digits.substr(digits.len() - (bits + 3) / 4, digits.len() - 1);
  endfunction

  // Until both resets have been released once, an unknown reference bit is only
  // counted. After that an unknown reference bit must be matched exactly by an
  // RTL candidate, and is counted but not compared against a netlist, whose
  // gates may resolve an unknown that the RTL keeps.
  function automatic void compare(string port, int bits, logic [WIDEST-1:0] reference,
                                  logic [WIDEST-1:0] candidate, string clock, longint edge_count);
    bit started = core_released && apb_released;
    int differ = 0;
    int unknown = 0;
    int resolved = 0;

    if (reference === candidate && !$isunknown(reference))
      return;
    for (int index = 0; index < bits; index++) begin
      if ($isunknown(reference[index])) begin
        unknown++;
        resolved += !$isunknown(candidate[index]);
        if (!started || NETLIST)
          continue;
      end
      if (candidate[index] !== reference[index])
        differ++;
    end
    if (unknown > 0 && !unknown_bits.exists(port))
      unknown_bits[port] = '{0, 0, 0};
    if (unknown > 0) begin
      unknown_bits[port][started] += unknown;
      if (started)
        unknown_bits[port][2] += resolved;
    end
    if (differ == 0)
      return;

    mismatches++;
    if (!port_mismatches.exists(port)) begin
      port_mismatches[port] = 0;
      port_first[port] = $realtime;
    end
    port_mismatches[port]++;
    if (mismatches <= REPORT_LIMIT)
      $display("lockstep: mismatch at %0.3f ns, %s edge %0d, %s: reference %s, candidate %s",
               $realtime, clock, edge_count, port, shown(reference, bits), shown(candidate, bits));
  endfunction
"""
GATE_CODE = """\
  // late-stage data gates of the candidate
  // Each gate must pass a clk edge exactly when the stage before it holds a
  // valid cluster that passed the cone test and the pipeline is not stalled,
  // and in scan shift. Its edges are counted and compared at the falling edge.
  localparam int GATE_FIRST = GATE_FIRST_STAGE;
  localparam int GATE_LAST = GATE_LAST_STAGE;
  longint gate_checks = 0;
  longint gate_opened = 0;
  longint gate_closed_culled = 0;

  for (genvar k = GATE_FIRST; k <= GATE_LAST; k++) begin : g_gate_check
    int edges = 0;
    logic expected = 1'bx;
    logic culled = 1'b0;
    logic [3:0] seen;

    always @(posedge u_candidate.u_datapath.data_gclk[k])
      edges++;

    always @(posedge clk) begin
      seen = {$sampled(u_candidate.u_datapath.valid[k-1]), $sampled(u_candidate.u_datapath.stall),
              $sampled(u_candidate.u_datapath.cone_flag[k-1]), $sampled(scan_en)};
      expected = seen[0] || seen[3] && !seen[2] && !seen[1];
      culled = seen[3] && !seen[2] && seen[1] === 1'b1 && seen[0] === 1'b0;
    end

    always @(negedge clk) begin
      if (!$isunknown(expected)) begin
        gate_checks++;
        gate_opened += expected;
        gate_closed_culled += culled;
        if (edges != int'(expected)) begin
          gate_errors++;
          if (gate_errors <= REPORT_LIMIT)
            $display("lockstep: data gate of stage %0d passed %0d edges at the rising clk edge before %0.3f ns, expected %0d (valid %b, stall %b, cone flag %b, scan_en %b)",
                     k, edges, $realtime, expected, seen[3], seen[2], seen[1], seen[0]);
        end
      end
      edges = 0;
    end
  end
"""

GATE_FINAL_CODE = """\
    $display("lockstep: data gates of stages %0d to %0d: %0d gate cycles checked, %0d open, %0d closed for a cone-culled cluster, %0d errors",
             GATE_FIRST, GATE_LAST, gate_checks, gate_opened, gate_closed_culled, gate_errors);"""


FINAL_CODE = """\
    $display("lockstep: %0d clk and %0d pclk edges compared with a reset pin low, %0d falls of rst_n and %0d of presetn after time 0",
             clk_edges_in_reset, pclk_edges_in_reset, core_resets, apb_resets);
    foreach (unknown_bits[port])
      $display("lockstep: %s unknown in the reference, %0d bits before both resets were released, %0d after (%s), %0d of them known in the candidate",
               port, unknown_bits[port][0], unknown_bits[port][1], NETLIST ? "not compared" : "matched exactly", unknown_bits[port][2]);
    foreach (port_mismatches[port])
      $display("lockstep: %s differs at %0d edges, first at %0.3f ns", port, port_mismatches[port], port_first[port]);
    if (mismatches == 0 && gate_errors == 0 && clk_edges > 0 && pclk_edges > 0) begin
      $display("lockstep: passed, %0d clk edges and %0d pclk edges compared on %0d outputs (%0d bits)",
               clk_edges, pclk_edges, COMPARED_OUTPUTS, COMPARED_BITS);
    end else begin
      $display("lockstep: FAILED, %0d mismatches and %0d data gate errors in %0d clk edges and %0d pclk edges",
               mismatches, gate_errors, clk_edges, pclk_edges);
      $fatal(1, "lockstep: FAILED");
    end"""


def main():
    parser = argparse.ArgumentParser(description="Write a top that runs a candidate design in lockstep with the reference RTL.")
    parser.add_argument("--reference", required=True, help="tree whose rtl folder holds the reference")
    candidate = parser.add_mutually_exclusive_group(required=True)
    candidate.add_argument("--candidate", help="tree whose rtl and tb/models folders hold the candidate")
    candidate.add_argument("--netlist", help="gate-level netlist of the candidate")
    parser.add_argument("--models", nargs="+", required=True, help="cell and SRAM models that the reference needs")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--runs", required=True, help="design file whose bench plusargs give the runs")
    parser.add_argument("--plusargs", nargs="*", default=[], help="added to every run")
    parser.add_argument("--only", metavar="TEST", help="only the runs of this test")
    parser.add_argument("--data-gates", metavar="FIRST:LAST",
                        help="also check the candidate RTL's late-stage data gates of these datapath stages")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    data_gates = None
    if args.data_gates:
        match = re.fullmatch(r"(\d+):(\d+)", args.data_gates)
        if not match or int(match.group(1)) > int(match.group(2)):
            fail(f"--data-gates takes FIRST:LAST, not {args.data_gates}")
        if args.netlist:
            fail("--data-gates reads the candidate's RTL names, so it needs --candidate")
        data_gates = (int(match.group(1)), int(match.group(2)))

    os.makedirs(args.out, exist_ok=True)
    reference_text, reference_names = renamed_rtl(args.reference, REFERENCE)
    ports, parameters = rtl_ports(read(os.path.join(args.reference, "rtl", f"{TOP}.sv")))
    if not ports:
        fail("no ports found on the reference top")

    if args.candidate:
        candidate_text, candidate_names = renamed_rtl(args.candidate, CANDIDATE)
        candidate_ports, _ = rtl_ports(read(os.path.join(args.candidate, "rtl", f"{TOP}.sv")))
        same_ports(ports, candidate_ports, "candidate")
        models = merged_models(args.models, sorted(glob.glob(os.path.join(args.candidate, "tb", "models", "*.v"))))
        candidate_file = os.path.join(args.out, "candidate.sv")
        source = f"{args.candidate}, {len(candidate_names)} design units"
    else:
        netlist = read(args.netlist)
        same_ports(ports, netlist_ports(netlist), "netlist")
        candidate_text, count = re.subn(r"^(\s*module\s+)" + TOP + r"\b", r"\g<1>" + CANDIDATE + TOP, netlist, count=1, flags=re.M)
        if count != 1:
            fail(f"no module {TOP} in {args.netlist}")
        models = []
        candidate_file = os.path.join(args.out, "candidate.v")
        source = args.netlist

    reference_file = os.path.join(args.out, "reference.sv")
    top_file = os.path.join(args.out, "lockstep_ccu.sv")
    with open(reference_file, "w") as out:
        out.write(reference_text)
    with open(candidate_file, "w") as out:
        out.write(candidate_text)
    with open(top_file, "w") as out:
        out.write(wrapper(ports, parameters, args.netlist is not None, data_gates))
    sources = os.path.join(args.out, "sources.f")
    with open(sources, "w") as out:
        for path in args.models + models + [reference_file, candidate_file, top_file, args.bench]:
            out.write(path + "\n")
    for stale in glob.glob(os.path.join(args.out, "[0-9][0-9]-*")):
        os.remove(stale)
    runs = write_runs(args.runs, args.plusargs, args.only, args.out, sources)

    outputs = sum(1 for port in ports if port[1] == "output")
    print(f"lockstep: reference {args.reference}, {len(reference_names)} design units")
    print(f"lockstep: candidate {source}")
    print(f"lockstep: {len(ports)} ports, {outputs} outputs, top written to {top_file}, {len(runs)} runs")


if __name__ == "__main__":
    main()
