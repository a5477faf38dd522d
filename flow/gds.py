import os
import sys

import klayout.db as db

level, level_dir, output = sys.argv[1], sys.argv[2], sys.argv[3]
platform = os.environ["PLATFORM_DIR"]

# LEF paths are absolute, since a technology file counts relative paths from the DEF's folder and the
# vias of a stream from elsewhere would be lost with only a warning
tech = db.Technology()
tech.load(f"{platform}/sg13g2.lyt")
options = tech.load_layout_options
lefs = os.environ["TECH_LEF"].split() + os.environ["CELL_LEF"].split()
cell_gds = [f"{platform}/gds/sg13g2_stdcell.gds"]
if level == "glazingbar":
    lefs += os.environ["PAD_LEF"].split() + os.environ["SRAM_LEF"].split() + [os.environ["FRAMER_LEF"]]
    cell_gds += [f"{platform}/gds/sg13g2_io.gds", f"{platform}/gds/bondpad_70x70.gds",
                 f"{platform}/gds/{os.environ['SRAM']}.gds", os.environ["FRAMER_GDS"]]
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
options.lefdef_config.map_file = f"{platform}/sg13g2.map"
options.lefdef_config.read_lef_with_def = False
# no net names as properties of the shapes: a region that keeps properties merges a wire only with shapes of
# the same net name, and never with the pads of the via cells, which carry none. Sign-off's view of the framer
# in the top keeps the framer's merged metal that lies near the top's own shapes, and so held wires without
# the via pads under them: notches of 10 nm (M2.b) and pieces under the least area (M2.d to M5.d)
options.lefdef_config.net_property_name = None

layout = db.Layout()
layout.read(f"{level_dir}/final.def", options)
top = layout.cell(level)

# cell views from the DEF reader are replaced by the cells' own layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
# the framer's layout repeats the standard cells, so each read overwrites a cell of the same name
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
merge.properties_enabled = False
empty_in_source = set()
for path in cell_gds:
    if not os.path.exists(path):
        sys.exit(f"missing layout {path}")
    layout.read(path, merge)
    source = db.Layout()
    source.read(path)
    empty_in_source |= {cell.name for cell in source.each_cell() if cell.is_empty()}

result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(level)
result_top.copy_tree(top)

# the SRAM's own layout holds empty bit-cell frames, so only cells that were empty before the merge count
empty = [cell.name for cell in result.each_cell() if cell.is_empty() and cell.name not in empty_in_source]
orphans = [cell.name for cell in result.each_cell() if cell.name != level and cell.parent_cells() == 0]
if empty or orphans:
    sys.exit(f"cells without layout: {empty[:10]}; cells outside the top: {orphans[:10]}")

with_properties = {cell.name for cell in result.each_cell() for layer in result.layer_indexes()
                   if any(True for _ in cell.shapes(layer).each(db.Shapes.SAllWithProperties))}
if with_properties:
    sys.exit(f"shapes with properties in {sorted(set(with_properties))[:10]}")

result.write(output)
print(f"{output}: {sum(1 for _ in result.each_cell())} cells")
