import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, nets_file, png = sys.argv[1], sys.argv[2], sys.argv[3]
margin = 10.0

with open(nets_file) as listing:
    changed = {line.strip().replace("\\", "") for line in listing if line.strip()}

options = db.LoadLayoutOptions()
config = options.lefdef_config
lefs = []
for name in ("TECH_LEF", "CELL_LEF", "PAD_LEF", "SRAM_LEF", "FRAMER_LEF"):
    lefs += [os.path.abspath(path) for path in os.environ[name].split()]
config.lef_files = lefs
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.instance_property_name = "instance"
config.net_property_name = "net"
design = db.Layout()
design.read(def_file, options)
top = design.top_cell()
scale = design.dbu

# the changed nets' wires by layer, and the other nets' wires
metals = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
routes = {metal: db.Region() for metal in metals}
others = db.Region()
for index in design.layer_indexes():
    info = design.get_info(index)
    metal = next((metal for metal in metals if info.name.startswith(metal)), None)
    if metal is None:
        continue
    for shape in top.shapes(index).each():
        net = (shape.property("net") or "").replace("\\", "")
        if net in changed:
            routes[metal].insert(shape.polygon)
        elif net:
            others.insert(shape.polygon)
window = db.Box()
for region in routes.values():
    window += region.bbox()
if window.empty():
    sys.exit(f"no wire of the nets in {nets_file} in {def_file}")
window = window.enlarged(int(margin / scale), int(margin / scale))

# cells in the window, the spare cells apart
cells = db.Region()
spares = db.Region()
spare_count = 0
for instance in top.each_inst():
    name = (instance.property("instance") or "").replace("\\", "")
    box = instance.bbox()
    if not box.overlaps(window) or instance.cell.name.startswith("VIA"):
        continue
    if "fill" in instance.cell.name or "decap" in instance.cell.name:
        continue
    if re.match(r"spare_", name):
        spares.insert(box)
        spare_count += 1
    else:
        cells.insert(box)

picture = db.Layout()
picture.dbu = scale
canvas = picture.create_cell("picture")
styles = []


def layer(color, frame=None, width=1):
    index = picture.layer(len(styles), 0)
    styles.append((index, color, frame or color, width))
    return canvas.shapes(index)


layer(0xf4f4f4, 0xdddddd).insert(cells & db.Region(window))
layer(0xe0d0ff, 0x7000ff, 2).insert(spares & db.Region(window))
layer(0xe4e4e4).insert(others & db.Region(window))
colors = {"Metal1": 0x1f77b4, "Metal2": 0xd62728, "Metal3": 0x2ca02c, "Metal4": 0xff7f0e, "Metal5": 0x000000}
# the rerouted wires are drawn 0.4 um wider, so that they show at this scale
for metal in metals:
    layer(colors[metal]).insert(routes[metal].sized(int(0.2 / scale)) & db.Region(window))

view = lay.LayoutView()
view.set_config("grid-visible", "false")
view.set_config("background-color", "#ffffff")
view.show_layout(picture, False)
view.clear_layers()
for index, fill, frame_color, width in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{picture.get_info(index).layer}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame_color
    properties.dither_pattern = 0
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
target = db.DBox(window) * scale
width_px = 800
height_px = int(round(width_px * target.height() / target.width()))
view.save_image_with_options(png, width_px, height_px, 0, 3, 0, target, False)
print(f"{png}: {width_px} x {height_px} px, window {target.width():.0f} x {target.height():.0f} um at "
      f"({target.left:.0f}, {target.bottom:.0f}), {len(changed)} nets, {spare_count} spare cells in the window")
