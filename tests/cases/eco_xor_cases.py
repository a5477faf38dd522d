import sys

import klayout.db as db

# bad copies of a layout for the GDS XOR check and the ECO finish: one Activ fill box left out of a finished
# layout, or one TopMetal1 shape of the top moved by 1 um
source, folder, case = sys.argv[1], sys.argv[2], sys.argv[3]
ACTIV_FILL, GATPOLY_FILL, TOP_METAL1 = (1, 22), (5, 22), (126, 0)


def read():
    layout = db.Layout()
    layout.read(source)
    return layout, layout.top_cell()


def write(layout, name):
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(f"{folder}/{name}", options)
    print(f"{folder}/{name}")


if case == "activ_fill_removed":
    # the first array of device fill tiles loses one Activ box, and that tile's GatPoly bar stays as a top shape
    layout, top = read()
    activ, gatpoly = layout.layer(*ACTIV_FILL), layout.layer(*GATPOLY_FILL)
    tile = next(cell for cell in layout.each_cell() if not cell.shapes(activ).is_empty() and cell.child_cells() == 0
                and not cell.shapes(gatpoly).is_empty())
    array = next(child for child in top.each_inst() if child.cell_index == tile.cell_index() and child.is_regular_array())
    placements = [transform for transform in array.cell_inst.each_trans()]
    top.erase(array)
    for transform in placements[1:]:
        top.insert(db.CellInstArray(tile.cell_index(), transform))
    for shape in tile.shapes(gatpoly).each():
        top.shapes(gatpoly).insert(shape.polygon.transformed(placements[0]))
    write(layout, "activ_fill_removed.gds")
elif case == "topmetal1_moved":
    layout, top = read()
    metal = top.shapes(layout.layer(*TOP_METAL1))
    shape = next(iter(metal.each()))
    shape.transform(db.Trans(db.Vector(round(1.0 / layout.dbu), 0)))
    write(layout, "topmetal1_moved.gds")
else:
    sys.exit(f"unknown case {case}")
