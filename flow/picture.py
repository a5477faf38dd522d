import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png = sys.argv[1], sys.argv[2]

options = db.LoadLayoutOptions()
config = options.lefdef_config
# the reader takes relative LEF paths from the DEF's folder
lefs = []
for name in ("TECH_LEF", "CELL_LEF", "PAD_LEF", "SRAM_LEF", "FRAMER_LEF"):
    lefs += [os.path.abspath(path) for path in os.environ[name].split()]
config.lef_files = lefs
config.produce_cell_outlines = True
config.macro_resolution_mode = 1

layout = db.Layout()
layout.read(def_file, options)

view = lay.LayoutView()
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("background-color", "#ffffff")
view.show_layout(layout, False)
view.max_hier()

# cell outlines, metal and pins only, so that the macros, pads and placed cells stand out
shown = ("OUTLINE", "Metal1", "TopMetal1", "TopMetal2")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = any(name in properties.source for name in shown) or properties.source.startswith("OUTLINE")
    layer.next()
view.zoom_fit()
view.save_image(png, 600, 600)
