import json
import multiprocessing
import os
import sys
import time

import klayout.db as db

# Metal1 to Metal5 fill in the gaps that the kit's fill leaves. The kit's batch fill draws 1 um squares at a
# pitch of 2.5 um and 3.5 um squares at 5 um, so a gap narrower than about 2.3 um between wires, and most of
# the routed framers, stays empty: the framer column's 800 x 800 um windows then held under 25 % of Metal2 to
# Metal4 (M2Fil.h, M3Fil.h, M4Fil.h). This step adds squares of the least filler width at the least filler
# space, each at the least space from the metal, from the fill already drawn and from TRANS.
RULES = f"{os.environ['PDK_ROOT']}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json"
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
# purposes that hold metal (drawing, pin) or that the kit's fill keeps clear of (no fill, slits)
BLOCKING_PURPOSES = (0, 2, 23, 24)
FILLER_PURPOSE = 22
TRANS, NO_METAL_FILLER, EDGE_SEAL = (26, 0), (160, 0), (39, 0)
TILE_UM, REACH_UM = 400, 3

rules = json.load(open(RULES))["drc_rules"]
# the extra rules' filler width and space (M*Fil.a1, M*Fil.b: 1.0 and 0.42 um in the kit's deck and its
# extra_rules.md; the table's MFil_a1 and MFil_b are read by no deck), the main rules' space of filler to metal
# (MFil.c) and the extra rules' space to TRANS (M*Fil.d)
SIZE, SPACE, TO_METAL, TO_TRANS, GRID = 1.0, 0.42, rules["MFil_c"], rules["MFil_d"], rules["grid"]
# each square carries half the filler space around it, so squares in regions apart never come closer than the
# filler space, and what a region leaves out is held at the filler space from its squares as well; the fill of
# each region is placed where most squares fit and then moved onto the manufacturing grid, by half a grid step
# at most, which one further grid step around each square allows for
HALF = SPACE / 2
MARGIN = HALF + GRID


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{path}: {len(tops)} top cells")
    return layout, tops[0]


def squares(job):
    """The squares of one metal: [(x, y, a.x, a.y, b.x, b.y, na, nb)], each an array of them in database units."""
    path, number = job
    layout, top = read(path)
    dbu = layout.dbu
    pitch = round((SIZE + SPACE) / dbu)
    inside = db.Region(top.begin_shapes_rec(layout.layer(*EDGE_SEAL))).merged().holes()
    footprint = db.DBox(-MARGIN, -MARGIN, SIZE + MARGIN, SIZE + MARGIN).to_itype(dbu)
    grid = round(GRID / dbu)
    cell = layout.create_cell("square")
    cell.shapes(layout.layer(number, FILLER_PURPOSE)).insert(db.DBox(0, 0, SIZE, SIZE))
    # metal and fill take the same clearance, so one sizing of their union serves both
    held = [layout.layer(number, purpose) for purpose in (*BLOCKING_PURPOSES, FILLER_PURPOSE)]
    trans, no_fill = layout.layer(*TRANS), layout.layer(*NO_METAL_FILLER)
    tile_size, reach, frame = round(TILE_UM / dbu), round(REACH_UM / dbu), inside.bbox()
    found = []
    for x in range(frame.left, frame.right, tile_size):
        for y in range(frame.bottom, frame.top, tile_size):
            tile = db.Box(x, y, min(x + tile_size, frame.right), min(y + tile_size, frame.top))
            near = tile.enlarged(reach, reach)
            metal = db.Region()
            for layer in held:
                metal.insert(top.begin_shapes_rec_overlapping(layer, near))
            blocked = metal.sized(round((TO_METAL - HALF) / dbu))
            blocked += db.Region(top.begin_shapes_rec_overlapping(trans, near)).sized(round((TO_TRANS - HALF) / dbu))
            blocked += db.Region(top.begin_shapes_rec_overlapping(no_fill, near))
            free = (inside & db.Region(tile)) - blocked
            if free.is_empty():
                continue
            # tiles are apart, so the squares of one never come near those of another
            holder = layout.create_cell("tile")
            holder.fill_region(free, cell.cell_index(), footprint, db.Vector(pitch, 0), db.Vector(0, pitch), None)
            for instance in holder.each_inst():
                array = instance.cell_inst
                if array.is_complex() or array.trans.rot != 0 or array.trans.is_mirror():
                    raise RuntimeError(f"a fill placement {array} that is not a plain shift")
                snapped = [grid * round(value / grid) for value in (array.trans.disp.x, array.trans.disp.y)]
                found.append((*snapped, array.a.x, array.a.y, array.b.x, array.b.y,
                              max(array.na, 1), max(array.nb, 1)))
            layout.delete_cell(holder.cell_index())
    return found


def main():
    source, output = sys.argv[1], sys.argv[2]
    start = time.time()
    if TO_METAL < SPACE:
        sys.exit(f"MFil.c {TO_METAL} um is under the filler space {SPACE} um")
    if any(round(length / GRID, 6) % 1 for length in (SIZE, SIZE + SPACE)):
        sys.exit(f"the square {SIZE} um or its pitch {SIZE + SPACE} um is off the {GRID} um grid")
    layout, top = read(source)
    if db.Region(top.begin_shapes_rec(layout.layer(*EDGE_SEAL))).merged().holes().is_empty():
        sys.exit(f"{source}: no seal ring (EdgeSeal), run after the seal ring step")
    workers = max(1, min(len(METALS), int(os.environ.get("NUM_THREADS", "1"))))
    with multiprocessing.get_context("spawn").Pool(workers) as pool:
        found = pool.map(squares, [(source, number) for number in METALS.values()], chunksize=1)
    for (name, number), placed in zip(METALS.items(), found):
        cell = layout.create_cell(f"{top.name}_gap_fill_{name}")
        cell.shapes(layout.layer(number, FILLER_PURPOSE)).insert(db.DBox(0, 0, SIZE, SIZE))
        for x, y, ax, ay, bx, by, na, nb in placed:
            top.insert(db.CellInstArray(cell.cell_index(), db.Trans(x, y), db.Vector(ax, ay), db.Vector(bx, by), na, nb))
        count = sum(na * nb for *_, na, nb in placed)
        print(f"{name:<8} squares added {count:8d}  {count * SIZE * SIZE / 1e6:.3f} mm2")
    layout.write(output)
    print(f"square {SIZE} um, space {SPACE} um, to metal {TO_METAL} um, to TRANS {TO_TRANS} um, {workers} processes")
    print(f"run time {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
