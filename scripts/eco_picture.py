"""usage: klayout -zz -r scripts/eco_picture.py -rd before=DEF -rd after=DEF -rd out=PNG [-rd width=600]"""

import re

import pya

DBU = 1000
METAL_COLOURS = {1: 0x808080, 2: 0x1f77b4, 3: 0x2ca02c, 4: 0xd62728, 5: 0x9467bd, 6: 0x8c564b, 7: 0xe377c2}
WIRE_WIDTH = 400


def sections(path):
    """Die area, cell places and each net's routing text of a DEF."""
    die = None
    places = {}
    nets = {}
    section = None
    name = None
    with open(path) as source:
        for line in source:
            if line.startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", line)]
                die = points
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                found = re.match(r"\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (\d+) (\d+) \)", line)
                if found:
                    places[found.group(1)] = (found.group(2), int(found.group(3)), int(found.group(4)))
            elif section == "nets":
                found = re.match(r"\s*- (\S+)", line)
                if found:
                    name = found.group(1)
                    nets[name] = [line]
                elif name:
                    nets[name].append(line)
    return die, places, {key: "".join(value) for key, value in nets.items()}


def segments(text):
    """Straight wires of a net as (layer, x0, y0, x1, y1), in DEF units."""
    wires = []
    for statement in re.split(r"\b(?:ROUTED|NEW)\b", text)[1:]:
        layer = re.match(r"\s*M(\d)", statement)
        if not layer:
            continue
        points = []
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", statement):
            last = points[-1] if points else (None, None)
            points.append((int(x) if x != "*" else last[0], int(y) if y != "*" else last[1]))
        for start, end in zip(points, points[1:]):
            wires.append((int(layer.group(1)), *start, *end))
    return wires


def main():
    die, before_places, before_nets = sections(before)
    _, after_places, after_nets = sections(after)
    changed = [name for name, text in after_nets.items() if before_nets.get(name) != text]

    layout = pya.Layout()
    layout.dbu = 1.0 / DBU
    top = layout.create_cell("eco")
    outline_layer = layout.layer(1, 0)
    macro_layer = layout.layer(2, 0)
    cell_layer = layout.layer(3, 0)
    metal_layers = {metal: layout.layer(10 + metal, 0) for metal in METAL_COLOURS}

    corners = [pya.Point(x, y) for x, y in die]
    top.shapes(outline_layer).insert(pya.Path(corners + corners[:1], 500))
    for instance, (master, x, y) in after_places.items():
        if master.startswith("fakeram"):
            width, height = (16720, 84000) if "256x128" in master else (16720, 42000)
            top.shapes(macro_layer).insert(pya.Box(x, y, x + width, y + height))
    used = set()
    for name in changed:
        if name.startswith("spare_"):
            continue
        for instance in re.findall(r"\( (spare_\S+) \S+ \)", after_nets[name]):
            used.add(instance)
    for instance in used:
        _, x, y = after_places[instance]
        top.shapes(cell_layer).insert(pya.Box(x - 1000, y - 1000, x + 2000, y + 2000))
    count = 0
    for name in changed:
        for metal, x0, y0, x1, y1 in segments(after_nets[name]):
            if metal in metal_layers:
                top.shapes(metal_layers[metal]).insert(pya.Path([pya.Point(x0, y0), pya.Point(x1, y1)], WIRE_WIDTH))
                count += 1

    view = pya.LayoutView()
    index = view.show_layout(layout, False)
    for layer, colour, fill in [(outline_layer, 0x000000, False), (macro_layer, 0xb0b0b0, True),
                                (cell_layer, 0xff7f0e, True)] + \
            [(metal_layers[metal], METAL_COLOURS[metal], True) for metal in METAL_COLOURS]:
        properties = pya.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        properties.frame_color = colour
        properties.fill_color = colour
        properties.dither_pattern = 0 if fill else 1
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_fit()
    pixels = int(width) if "width" in globals() else 600
    view.save_image(out, pixels, int(pixels * 245.16 / 184.032))
    print(f"eco_picture: {len(changed)} nets changed, {count} wire segments, {len(used)} spare cells, {out}")


main()
