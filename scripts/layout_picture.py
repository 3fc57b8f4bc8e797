"""QT_QPA_PLATFORM=offscreen openroad -python -exit scripts/layout_picture.py DEF PNG [WIDTH]"""

import os
import sys

from openroad import Design, Tech

KIT_LEF = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
LEF_FILES = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeram_256x128.lef",
]


def main(def_file, png_file, width):
    tech = Tech()
    for name in LEF_FILES:
        tech.readLef(os.path.join(KIT_LEF, name))
    design = Design(tech)
    design.readDef(def_file)

    # The supply grid would hide the cells, which are too small to draw one by
    # one at this scale, so the picture shows their density instead.
    settings = {
        "Nets/Power": "false",
        "Nets/Ground": "false",
        "Misc/Instances/Pins": "false",
        "Shape Types/Pins": "false",
        "Heat Maps/Placement Density": "true",
    }
    options = " ".join(f"-display_option {{{{{name}}} {value}}}" for name, value in settings.items())
    design.evalTclString(f"save_image -width {width} {options} {png_file}")


if __name__ == "__main__":
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: layout_picture.py DEF PNG [WIDTH]")
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]) if len(sys.argv) == 4 else 600)
