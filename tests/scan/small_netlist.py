import argparse

PORTS = [
    ("input", 0, "clk"), ("input", 0, "rst_n"), ("input", 0, "pclk"), ("input", 0, "presetn"),
    ("input", 0, "desc_valid"), ("output", 0, "desc_ready"), ("input", 256, "desc_data"),
    ("output", 0, "tile_req_valid"), ("input", 0, "tile_req_ready"), ("output", 40, "tile_req_data"),
    ("input", 0, "tile_fill_valid"), ("output", 0, "tile_fill_ready"), ("input", 256, "tile_fill_data"),
    ("output", 0, "disp_valid"), ("input", 0, "disp_ready"), ("output", 64, "disp_data"),
    ("input", 0, "apb_psel"), ("input", 0, "apb_penable"), ("input", 0, "apb_pwrite"),
    ("input", 12, "apb_paddr"), ("input", 32, "apb_pwdata"), ("output", 32, "apb_prdata"),
    ("output", 0, "apb_pready"), ("output", 0, "apb_pslverr"),
    ("input", 0, "scan_en"), ("input", 0, "test_mode"), ("input", 16, "scan_in"), ("output", 16, "scan_out"),
]

CHAINS = 16

# spare flops taken into use, keyed by the chain and stage they follow
SPARE_GROUPS = 2
USED_SPARES = {(0, 1): "spare_group_0_scan_flop_1", (3, 2): "spare_group_1_scan_flop_0"}


class Writer:

    def __init__(self):
        self.wires = []
        self.cells = []
        self.assigns = []
        self.count = 0
        self.used = []
        self.tied = []

    def wire(self, name):
        self.wires.append(name)
        return name

    def cell(self, master, name, **pins):
        connections = ", ".join(f".{pin}({net})" for pin, net in pins.items())
        self.cells.append(f"  {master} {name} ({connections});")

    def buffer(self, net, inverting=False, flavor="L"):
        self.count += 1
        output = self.wire(f"path_{self.count}")
        master = f"INVx1_ASAP7_75t_{flavor}" if inverting else f"BUFx2_ASAP7_75t_{flavor}"
        self.cell(master, f"path_cell_{self.count}", A=net, Y=output)
        return output


# chains differ in length and carry what a layout leaves on a scan path, such
# as buffers, inverter pairs, a lone inverter, gated clocks and escaped names
def build(spares=False):
    writer = Writer()

    writer.wire("scan_enable_a")
    writer.wire("scan_enable_b")
    writer.cell("INVx2_ASAP7_75t_SL", "scan_enable_inverter_a", A="scan_en", Y="scan_enable_a")
    writer.cell("INVx2_ASAP7_75t_SL", "scan_enable_inverter_b", A="scan_enable_a", Y="scan_enable_b")
    writer.wire("tie_low")
    writer.cell("TIELOx1_ASAP7_75t_L", "tie", L="tie_low")
    writer.wire("gated_clk")
    writer.cell("ICGx1_ASAP7_75t_L", "clock_gate", CLK="clk", ENA="tie_low", SE="scan_enable_b", GCLK="gated_clk")
    writer.wire("buffered_pclk")
    writer.cell("BUFx2_ASAP7_75t_R", "pclk_buffer", A="pclk", Y="buffered_pclk")

    for index in range(CHAINS):
        length = 3 + index if index < CHAINS - 1 else 6
        clock = "buffered_pclk" if index == CHAINS - 1 else ("gated_clk" if index % 3 == 1 else "clk")
        net = f"scan_in[{index}]"
        if index % 4 == 2:
            net = writer.buffer(net)
        for stage in range(length):
            name = f"\\chain{index}.q[{stage}]$_DFF_P_ " if index % 2 else f"chain{index}_stage{stage}"
            output = writer.wire(f"chain{index}_qn{stage}")
            writer.cell(f"SDFHx1_ASAP7_75t_{'R' if index % 5 == 0 else 'L'}", name, CLK=clock,
                        D=f"desc_data[{index * 16 + stage}]", SE="scan_enable_b", SI=net, QN=output)
            net = output
            if index % 4 == 3 and stage == 0:
                net = writer.buffer(writer.buffer(net, inverting=True), inverting=True, flavor="SL")
            if index == 4 and stage == 1:
                net = writer.buffer(net, inverting=True)
            if spares and (index, stage) in USED_SPARES:
                name = USED_SPARES[index, stage]
                output = writer.wire(f"{name}_qn")
                writer.cell("SDFHx1_ASAP7_75t_L", name, CLK="clk", D=f"tile_fill_data[{len(writer.used)}]",
                            SE="scan_enable_b", SI=net, QN=output)
                writer.used.append(name)
                net = output
        if index % 4 == 1:
            net = writer.buffer(net)
        writer.assigns.append(f"  assign scan_out[{index}] = {net};")

    # unused spares, every input on the tie cell of their group
    if spares:
        for group in range(SPARE_GROUPS):
            low = writer.wire(f"spare_group_{group}_low")
            writer.cell("TIELOx1_ASAP7_75t_L", f"spare_group_{group}_tie", L=low)
            for flop in range(2):
                name = f"spare_group_{group}_scan_flop_{flop}"
                if name not in writer.used:
                    writer.cell("SDFHx1_ASAP7_75t_L", name, CLK="clk", D=low, SE=low, SI=low)
                    writer.tied.append(name)

    for name in ("desc_ready", "tile_req_valid", "tile_fill_ready", "disp_valid", "apb_pready", "apb_pslverr"):
        writer.assigns.append(f"  assign {name} = tie_low;")
    for name, width in (("tile_req_data", 40), ("disp_data", 64), ("apb_prdata", 32)):
        writer.assigns.append(f"  assign {name} = {{{width}{{tie_low}}}};")
    return writer


def main():
    parser = argparse.ArgumentParser(description="Write a small stitched netlist of the ccu ports.")
    parser.add_argument("output")
    parser.add_argument("--spares", action="store_true", help="add spare flops, two of them stitched into chains")
    parser.add_argument("--used-list", metavar="FILE", help="write the names of the stitched spare flops")
    parser.add_argument("--tied-list", metavar="FILE", help="write the names of the tied-off spare flops")
    args = parser.parse_args()
    if (args.used_list or args.tied_list) and not args.spares:
        parser.error("--used-list and --tied-list need --spares")

    writer = build(args.spares)
    lines = [f"module ccu ({', '.join(name for _, _, name in PORTS)});"]
    for direction, width, name in PORTS:
        lines.append(f"  {direction} {f'[{width - 1}:0] ' if width else ''}{name};")
    lines += [f"  wire {name};" for name in writer.wires]
    lines += writer.cells
    lines += writer.assigns
    lines.append("endmodule")
    with open(args.output, "w") as netlist:
        netlist.write("\n".join(lines) + "\n")
    for path, names in ((args.used_list, writer.used), (args.tied_list, writer.tied)):
        if path:
            with open(path, "w") as listing:
                listing.write("".join(name + "\n" for name in names))


if __name__ == "__main__":
    main()
