import os
import re
import sys

import numpy
import klayout.db as db
import klayout.lay as lay

def_file, png = sys.argv[1], sys.argv[2]
# with a start DEF, the logic cells that the final DEF adds to it (an ECO's) are marked
start_def = sys.argv[3] if len(sys.argv) > 3 else None


def component_names(path):
    names = set()
    with open(path) as text:
        inside = False
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return names
            elif inside:
                match = re.match(r"\s*- (\S+) ", line)
                if match:
                    names.add(match.group(1).replace("\\", ""))
    sys.exit("no COMPONENTS section in " + path)


start_names = component_names(start_def) if start_def else None

# routed top with instance and net names
options = db.LoadLayoutOptions()
config = options.lefdef_config
# the reader takes relative LEF paths from the DEF's folder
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

# instances by kind
srams, framers, pads, bond_pads, ring_cells = [], [], [], [], []
clock_buffers, trunk_buffers = [], {}
added_cells = []
spare_groups = {}
cell_boxes = []
clock_pad = None
# the rows are full of fill cells, so the core is the extent of the standard cells
core = db.Box()
for instance in top.each_inst():
    master = instance.cell.name
    name = (instance.property("instance") or "").replace("\\", "")
    box = instance.bbox()
    if master.startswith("VIA"):
        continue
    if master.startswith("RM_IHPSG13"):
        srams.append((name, box))
    elif master == "link_framer":
        framers.append((name, box))
    elif master.startswith("sg13g2_IOPad"):
        pads.append(box)
        if name == "u_pad_core_clk":
            clock_pad = box
    elif master.startswith("bondpad"):
        bond_pads.append(box)
    elif master.startswith("sg13g2_Corner") or master.startswith("sg13g2_Filler"):
        ring_cells.append(box)
    elif master.startswith("sg13g2_"):
        core += box
        if "fill" in master or "decap" in master:
            continue
        cell_boxes.append(box)
        if start_names is not None and name not in start_names and "antenna" not in master:
            added_cells.append(box)
        spare = re.match(r"spare_([a-z0-9]+)_", name)
        if spare:
            spare_groups[spare.group(1)] = spare_groups.get(spare.group(1), db.Box()) + box
        if re.fullmatch(r"core_clk_trunk_\d+", name):
            trunk_buffers[int(name.rsplit("_", 1)[1])] = box
        elif name.startswith("clkbuf_"):
            clock_buffers.append(box)
if clock_pad is None or not trunk_buffers:
    sys.exit("no core_clk pad or trunk buffers in " + def_file)
if start_names is not None and not added_cells:
    sys.exit("no logic cell of " + def_file + " is missing from " + start_def)

die = top.bbox_per_layer(design.find_layer(config.cell_outline_layer))

# cell area per 20 um bin
bin_size = 20 / scale
x_edges = numpy.arange(core.left, core.right + bin_size, bin_size)
y_edges = numpy.arange(core.bottom, core.top + bin_size, bin_size)
centres = numpy.array([[box.center().x, box.center().y, box.area()] for box in cell_boxes])
area, _, _ = numpy.histogram2d(centres[:, 0], centres[:, 1], bins=(x_edges, y_edges), weights=centres[:, 2])
density = area / bin_size ** 2

# routed trunk nets
trunk_net = re.compile(r"core_clk_trunk_net_\d+")
trunk_route = db.Region()
for layer in design.layer_indexes():
    for shape in top.shapes(layer).each():
        net = shape.property("net")
        if net and trunk_net.fullmatch(net):
            trunk_route.insert(shape.polygon)

# picture layout, one layer per colour
picture = db.Layout()
picture.dbu = scale
canvas = picture.create_cell("picture")
styles = []


def layer(color, frame=None, width=1):
    index = picture.layer(len(styles), 0)
    styles.append((index, color, frame or color, width))
    return canvas.shapes(index)


text_font = db.TextGenerator.default_generator()


def label(shapes, text, x, y, height, centred=True):
    glyphs = text_font.text(text, scale, height / 0.7)
    if centred:
        glyphs.move(int(x / scale - glyphs.bbox().width() / 2), int(y / scale - glyphs.bbox().height() / 2))
    else:
        glyphs.move(int(x / scale), int(y / scale))
    shapes.insert(glyphs)


# placement density, darker for more cell area
core_layer = layer(0xf0f0f0)
core_layer.insert(core)
heat_colors = [0xffffcc, 0xffeda0, 0xfed976, 0xfeb24c, 0xfd8d3c, 0xfc4e2a, 0xe31a1c, 0xb10026]
heat_layers = [layer(color) for color in heat_colors]
for column in range(density.shape[0]):
    for row in range(density.shape[1]):
        if density[column, row] > 0:
            level = min(int(density[column, row] * len(heat_colors)), len(heat_colors) - 1)
            heat_layers[level].insert(db.Box(x_edges[column], y_edges[row], x_edges[column + 1], y_edges[row + 1]))

outline = layer(0x606060)
outline.insert(db.Region(die) - db.Region(die.enlarged(-2000, -2000)))
core_frame = layer(0x808080)
core_frame.insert(db.Region(core) - db.Region(core.enlarged(-1500, -1500)))

ring_layer = layer(0xd9d9d9)
for box in ring_cells:
    ring_layer.insert(box)
pad_layer = layer(0x505050, 0x202020)
for box in pads:
    pad_layer.insert(box)
bond_layer = layer(0xd4a017, 0x8a6500)
for box in bond_pads:
    bond_layer.insert(box)

sram_layer = layer(0x3a6cb4, 0x1d3f73)
framer_layer = layer(0x2e9e58, 0x17603a)
for shapes, boxes in ((sram_layer, srams), (framer_layer, framers)):
    for name, box in boxes:
        shapes.insert(box)
text_layer = layer(0xffffff)
for name, box in srams:
    label(text_layer, "SRAM " + re.search(r"g_bank\[(\d+)\]", name).group(1), box.center().x * scale,
          box.center().y * scale, 60)
for name, box in framers:
    label(text_layer, re.search(r"g_link\[(\d+)\]", name).group(1), box.center().x * scale,
          box.center().y * scale, 45)

# clock: a straight leg from the pad to the first trunk buffer, then the routed trunk drawn wide
clock_layer = layer(0x000000)
first = trunk_buffers[min(trunk_buffers)].center()
clock_layer.insert(db.Path([clock_pad.center(), db.Point(first.x, clock_pad.center().y), first], int(14 / scale)))
clock_layer.insert(trunk_route.sized(int(7 / scale)))
for box in trunk_buffers.values():
    clock_layer.insert(box.enlarged(int(10 / scale), int(10 / scale)))
buffer_layer = layer(0x00c8e0, 0x005f70)
for box in clock_buffers:
    buffer_layer.insert(db.Box(box.center(), box.center()).enlarged(int(6 / scale), int(6 / scale)))
added_layer = layer(0xd000d0, 0x600060)
for box in added_cells:
    added_layer.insert(db.Box(box.center(), box.center()).enlarged(int(12 / scale), int(12 / scale)))
spare_layer = layer(0x7000ff, 0x000000, 2)
for box in spare_groups.values():
    spare_layer.insert(db.Box(box.center(), box.center()).enlarged(int(16 / scale), int(16 / scale)))
label_layer = layer(0x000000)
label(label_layer, "core_clk", clock_pad.center().x * scale + 30, clock_pad.top * scale + 15, 45, False)

# legend below the die
entries = [(sram_layer, "SRAM bank (8)"), (framer_layer, "link_framer (16)"), (pad_layer, "IO pad (80)"),
           (bond_layer, "bond pad"), (clock_layer, "core_clk trunk"), (buffer_layer, "clock buffer")]
if spare_groups:
    entries.append((spare_layer, f"spare cell group ({len(spare_groups)})"))
if start_names is not None:
    entries.append((added_layer, f"cell added by the ECO ({len(added_cells)})"))
legend_rows = (len(entries) + 1) // 2
row_pitch = 110
left = die.left * scale
top_of_legend = die.bottom * scale - 90
for number, (shapes, text) in enumerate(entries):
    x = left + (number % 2) * 1350
    y = top_of_legend - (number // 2) * row_pitch
    shapes.insert(db.Box(int(x / scale), int((y - 70) / scale), int((x + 110) / scale), int(y / scale)))
    label(label_layer, text, x + 150, y - 70, 60, False)
y = top_of_legend - legend_rows * row_pitch
label(label_layer, "cell area per 20 um bin", left, y - 70, 60, False)
for level, shapes in enumerate(heat_layers):
    x = left + 1500 + level * 110
    shapes.insert(db.Box(int(x / scale), int((y - 70) / scale), int((x + 110) / scale), int(y / scale)))
label(label_layer, "0 %", left + 1320, y - 70, 60, False)
label(label_layer, "100 %", left + 1500 + len(heat_layers) * 110 + 40, y - 70, 60, False)

# drawing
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
margin = 40 / scale
legend_bottom = (top_of_legend - (legend_rows + 1) * row_pitch) / scale
target = db.DBox(db.Box(die.left - margin, legend_bottom - margin, die.right + margin, die.top + margin)) * scale
width_px = 600
height_px = int(round(width_px * target.height() / target.width()))
view.save_image_with_options(png, width_px, height_px, 0, 3, 0, target, False)
print(f"{png}: {width_px} x {height_px} px, {len(srams)} SRAMs, {len(framers)} framers, {len(pads)} pads, "
      f"{len(bond_pads)} bond pads, {len(trunk_buffers)} trunk buffers, {len(clock_buffers)} clock buffers, "
      f"{len(spare_groups)} spare groups, die {die.width() * scale:.2f} um, peak bin {density.max():.0%}"
      + (f", {len(added_cells)} cells added to the start DEF" if start_names is not None else ""))
