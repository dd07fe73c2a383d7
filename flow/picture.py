# =============================================================================
# picture.py : PNG of a placed level from its DEF
# =============================================================================

import argparse
import os

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=1600)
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
view.max_hier()
view.zoom_fit()

box = view.cellview(index).layout().top_cell().dbbox()
height = max(200, int(arguments.width * box.height() / box.width()))
view.save_image(arguments.png, arguments.width, height)
