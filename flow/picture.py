# =============================================================================
# picture.py : PNG of a placed level from its DEF
# =============================================================================
# With --mark, the outlines of the instances named in a file (one a line)
# are filled in red over the layout; with --window, the picture shows only
# that part of the die (x0 y0 x1 y1 in um).

import argparse
import os

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=1600)
parser.add_argument("--mark")
parser.add_argument("--window", type=float, nargs=4)
arguments = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

options = db.LoadLayoutOptions()
options.lefdef_config.read_lef_with_def = False
# The reader looks for relative LEF paths beside the DEF
options.lefdef_config.lef_files = [os.path.abspath(path) for path in arguments.lef]
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_lef_labels = False
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.load_layout(arguments.def_file, options, True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"), True)
layout = view.cellview(index).layout()
top = layout.top_cell()


# Placed instances of the DEF: name to master, location and orientation
def def_components(path):
    components = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and words[:1] == ["-"] and "(" in words:
                at = words.index("(")
                components[words[1].replace("\\", "")] = (words[2], int(words[at + 1]), int(words[at + 2]),
                                                          words[at + 4])
    return components


if arguments.mark:
    components = def_components(arguments.def_file)
    with open(arguments.mark) as stream:
        names = [line.split()[0] for line in stream if line.strip() and not line.startswith("#")]
    missing = [name for name in names if name.replace("\\", "") not in components]
    if missing or not names:
        raise SystemExit(f"picture: {len(missing)} of {len(names)} marked instances not in the DEF: {missing[:5]}")
    marks = layout.layer(db.LayerInfo(10000, 0, "marked"))
    dbu_def = 1000.0
    for name in names:
        master, x, y, orient = components[name.replace("\\", "")]
        cell = layout.cell(master)
        if cell is None:
            raise SystemExit(f"picture: no cell {master} for {name}")
        size = cell.dbbox()
        rotated = orient in ("E", "W", "FE", "FW")
        width, height = (size.height(), size.width()) if rotated else (size.width(), size.height())
        top.shapes(marks).insert(db.DBox(x / dbu_def, y / dbu_def, x / dbu_def + width, y / dbu_def + height))
    properties = lay.LayerPropertiesNode()
    properties.source = "10000/0"
    properties.fill_color = 0xff0000
    properties.frame_color = 0xff0000
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
box = top.dbbox()
if arguments.window:
    box = db.DBox(*arguments.window)
    view.zoom_box(box)
else:
    view.zoom_fit()

height = max(200, int(arguments.width * box.height() / box.width()))
view.save_image(arguments.png, arguments.width, height)
