import argparse
import collections
import sys
import time

import klayout.db as db

import fill_metal_gaps as gaps
import gds_xor

# the kit's metal fill (sg13g2_filler_Metal): a large square of two small squares and one distance, and small
# squares, each on a raster from the origin with a step of its size and the distance
KIT_DISTANCE = {8: 1.5, 10: 1.5, 30: 2.0, 50: 2.0, 67: 2.0}
KIT_SQUARE = 1.0


class Refused(Exception):
    pass


def index_by_name(layout):
    return {cell.name: cell for cell in layout.each_cell()}


def check_cells(base, eco):
    """Fail unless both streams hold the same cells and place them alike, via cells apart."""
    (layout_a, top_a), (layout_b, top_b) = base, eco
    digests_a, digests_b = gds_xor.cell_digests(layout_a), gds_xor.cell_digests(layout_b)
    cells_a, cells_b = index_by_name(layout_a), index_by_name(layout_b)
    for name in sorted(set(cells_a) | set(cells_b)):
        if name == top_a.name:
            continue
        if name in cells_a and name in cells_b:
            if digests_a[cells_a[name].cell_index()] != digests_b[cells_b[name].cell_index()]:
                raise Refused(f"cell {name} differs between the streams")
        elif not name.startswith("VIA_"):
            raise Refused(f"cell {name} is in one stream only")
    placements = []
    for layout, top in base, eco:
        placements.append(collections.Counter(
            f"{layout.cell(child.cell_index).name} {gds_xor.placed(child)}" for child in top.each_inst()))
    moved = [key for key in (placements[0] - placements[1]) + (placements[1] - placements[0])
             if not key.startswith("VIA_")]
    if moved:
        raise Refused(f"{len(moved)} cell placements differ between the streams, first {moved[0]}")
    return placements


def shape_keys(cell, layer):
    return collections.Counter(str(shape) for shape in cell.shapes(layer).each())


def replace_wiring(output, base, eco, changed, placements):
    """Top shapes of the changed layers and the via placements, from the ECO's stream."""
    (layout, top), (layout_a, top_a), (layout_b, top_b) = output, base, eco
    for pair in changed:
        layer = layout.layer(*pair)
        if shape_keys(top, layer) != shape_keys(top_a, layout_a.layer(*pair)):
            raise Refused(f"the finished top holds shapes on {pair[0]}/{pair[1]} that its stream has not")
        top.shapes(layer).clear()
        for shape in top_b.shapes(layout_b.layer(*pair)).each():
            top.shapes(layer).insert(shape)

    removed = placements[0] - placements[1]
    added = placements[1] - placements[0]
    for child in list(top.each_inst()):
        key = f"{layout.cell(child.cell_index).name} {gds_xor.placed(child)}"
        if removed[key] > 0:
            removed[key] -= 1
            top.erase(child)
    if sum(removed.values()):
        raise Refused("via placements of the base stream are missing in the finished layout")
    cells, eco_cells = index_by_name(layout), index_by_name(layout_b)
    wanted = collections.Counter(added)
    for child in top_b.each_inst():
        name = layout_b.cell(child.cell_index).name
        key = f"{name} {gds_xor.placed(child)}"
        if wanted[key] > 0:
            wanted[key] -= 1
            if name not in cells:
                cells[name] = layout.create_cell(name)
                cells[name].copy_shapes(eco_cells[name])
            array = child.cell_inst.dup()
            array.cell_index = cells[name].cell_index()
            top.insert(array)
    return sum(added.values()), sum((placements[0] - placements[1]).values())


def flat(layout, top, pairs, area):
    region = db.Region()
    for pair in pairs:
        region.insert(db.RecursiveShapeIterator(layout, top, layout.layer(*pair), area, True))
    return region


def remove_fill(layout, top, number, keep_out):
    """Fill squares of one metal within the fill clearance of a change; returns their boxes."""
    filler = layout.layer(number, gaps.FILLER_PURPOSE)
    fill_cells = {cell.cell_index() for cell in layout.each_cell()
                  if cell.child_cells() == 0 and not cell.shapes(filler).is_empty()
                  and all(cell.shapes(layer).is_empty() for layer in layout.layer_indexes() if layer != filler)}
    candidates = {}
    for polygon in keep_out.each():
        for child in top.each_touching_inst(polygon.bbox()):
            if child.cell_index in fill_cells:
                candidates.setdefault(f"{child.cell_index} {gds_xor.placed(child)}", child)
    candidates = [candidates[key] for key in sorted(candidates)]
    elements = db.Region()
    elements.merged_semantics = False
    for child in candidates:
        box = layout.cell(child.cell_index).bbox()
        for transform in child.cell_inst.each_trans():
            elements.insert(box.transformed(transform))
    hits = {(box.left, box.bottom, box.right, box.top)
            for box in (polygon.bbox() for polygon in elements.interacting(keep_out).each())}
    removed = db.Region()
    for child in candidates:
        cell_index = child.cell_index
        box = layout.cell(cell_index).bbox()
        kept, dropped = [], []
        for transform in child.cell_inst.each_trans():
            placed = box.transformed(transform)
            ((dropped if (placed.left, placed.bottom, placed.right, placed.top) in hits else kept)
             .append((transform, placed)))
        if not dropped:
            continue
        top.erase(child)
        for transform, _ in kept:
            top.insert(db.CellInstArray(cell_index, transform))
        for _, placed in dropped:
            removed.insert(placed)
    return removed


def place(layout, top, free, cell, size, step, origin):
    """Squares of one pattern in the free area; returns their boxes, which are kept the filler space apart."""
    dbu = layout.dbu
    margin = gaps.MARGIN if origin is None else gaps.HALF
    footprint = db.DBox(-margin, -margin, size + margin, size + margin).to_itype(dbu)
    holder = layout.create_cell("eco_fill")
    pitch = round(step / dbu)
    start = None if origin is None else db.Point(-round(margin / dbu), -round(margin / dbu))
    holder.fill_region(free, cell.cell_index(), footprint, db.Vector(pitch, 0), db.Vector(0, pitch), start)
    grid = round(gaps.GRID / dbu)
    placed = db.Region()
    placed.merged_semantics = False
    for child in holder.each_inst():
        array = child.cell_inst
        if array.is_complex() or array.trans.rot != 0 or array.trans.is_mirror():
            raise RuntimeError(f"a fill placement {array} that is not a plain shift")
        shift = db.Vector(*(grid * round(value / grid) for value in (array.trans.disp.x, array.trans.disp.y)))
        if origin is not None and (shift.x % pitch or shift.y % pitch):
            raise RuntimeError(f"a fill placement {array} off the kit's raster of {step} um")
        array.trans = db.Trans(shift)
        top.insert(array)
        for transform in array.each_trans():
            placed.insert(cell.bbox().transformed(transform))
    layout.delete_cell(holder.cell_index())
    return placed


def refill(layout, top, number, freed):
    """The kit's large and small squares on its raster, then the gap squares, in the freed area only."""
    dbu = layout.dbu
    name = next(name for name, value in gaps.METALS.items() if value == number)
    level = name[-1]
    cells = index_by_name(layout)
    patterns = [(f"Met{level}_M_FILL_CELL", 2 * KIT_SQUARE + KIT_DISTANCE[number], KIT_DISTANCE[number], True),
                (f"Met{level}_S_FILL_CELL", KIT_SQUARE, KIT_DISTANCE[number], True),
                (f"{top.name}_gap_fill_{name}", gaps.SIZE, gaps.SPACE, False)]
    missing = [pattern[0] for pattern in patterns if pattern[0] not in cells]
    if missing:
        raise Refused(f"fill cells {', '.join(missing)} are not in the finished layout")

    reach = round((max(gaps.TO_METAL, gaps.TO_TRANS) + gaps.MARGIN) / dbu) + 1
    area = freed.sized(reach)
    metal = flat(layout, top, [(number, purpose) for purpose in (*gaps.BLOCKING_PURPOSES, gaps.FILLER_PURPOSE)], area)
    blocked = metal.sized(round((gaps.TO_METAL - gaps.HALF) / dbu))
    blocked += flat(layout, top, [gaps.TRANS], area).sized(round((gaps.TO_TRANS - gaps.HALF) / dbu))
    blocked += flat(layout, top, [gaps.NO_METAL_FILLER], area)
    inside = flat(layout, top, [gaps.EDGE_SEAL], db.Region(top.bbox())).merged().holes()
    free = (freed & inside) - blocked

    added = {}
    for cell_name, size, distance, on_raster in patterns:
        placed = place(layout, top, free, cells[cell_name], size, size + distance, db.Point(0, 0) if on_raster else None)
        free -= placed.sized(round((gaps.SPACE - gaps.HALF) / dbu))
        added[cell_name] = (placed.count(), placed.area() * dbu * dbu)
    return added


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base_streamed")
    parser.add_argument("base_finished")
    parser.add_argument("eco_streamed")
    parser.add_argument("output")
    parser.add_argument("--held", default="")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    start = time.time()
    names = gds_xor.layer_names()
    held = {name for name in arguments.held.split(",") if name}
    lines = [f"base stream    {arguments.base_streamed}", f"base finished  {arguments.base_finished}",
             f"ECO stream     {arguments.eco_streamed}", ""]

    base, eco = gds_xor.read(arguments.base_streamed), gds_xor.read(arguments.eco_streamed)
    if base[1].name != eco[1].name:
        raise Refused(f"top cells differ ({base[1].name} and {eco[1].name})")
    placements = check_cells(base, eco)
    pairs = sorted(gds_xor.used_layers(*base) | gds_xor.used_layers(*eco))
    unknown = [f"{layer}/{datatype}" for layer, datatype in pairs if (layer, datatype) not in names]
    if unknown:
        raise Refused(f"layers not in the kit's layer map: {', '.join(unknown)}")
    changed = {}
    for pair, (region, texts) in gds_xor.xor_layers(base, eco, pairs).items():
        if texts:
            raise Refused(f"{texts} texts on {names[pair]} differ between the streams")
        if region.is_empty():
            continue
        if gds_xor.layer_class(names[pair], held) != "free":
            raise Refused(f"{names[pair]} changes, and it is a base or held layer")
        if pair[1] == gaps.FILLER_PURPOSE:
            raise Refused(f"the ECO's stream holds fill on {names[pair]}")
        changed[pair] = region
    if not changed:
        raise Refused("the streams do not differ")

    dbu = base[0].dbu
    lines.append(f"{'changed layer':<20} {'xor um2':>12} {'shapes':>8}")
    for pair, region in changed.items():
        lines.append(f"{names[pair]:<20} {region.area() * dbu * dbu:12.3f} {region.count():8d}")

    output = gds_xor.read(arguments.base_finished)
    added_vias, removed_vias = replace_wiring(output, base, eco, changed, placements)
    lines += ["", f"via placements removed {removed_vias}, added {added_vias}", ""]

    lines.append(f"{'metal':<8} {'fill removed':>12} {'kit large':>10} {'kit small':>10} {'gap':>8} {'refill um2':>11}")
    layout, top = output
    for number in sorted({pair[0] for pair in changed if pair[0] in gaps.METALS.values()}):
        change = db.Region()
        for pair, region in changed.items():
            if pair[0] == number and pair[1] in gaps.BLOCKING_PURPOSES:
                change += region
        keep_out = change.merged().sized(round(gaps.TO_METAL / dbu))
        removed = remove_fill(layout, top, number, keep_out)
        freed = (keep_out + removed.sized(round(gaps.SPACE / dbu))).merged()
        added = refill(layout, top, number, freed)
        counts = [count for count, _ in added.values()]
        name = next(name for name, value in gaps.METALS.items() if value == number)
        lines.append(f"{name:<8} {removed.count():12d} {counts[0]:10d} {counts[1]:10d} {counts[2]:8d} "
                     f"{sum(area for _, area in added.values()):11.3f}")

    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(arguments.output, options)
    lines += ["", f"written {arguments.output}", f"run time {time.time() - start:.1f} s"]
    report = "\n".join(lines) + "\n"
    with open(arguments.report, "w") as out:
        out.write(report)
    print(report, end="")


if __name__ == "__main__":
    try:
        main()
    except (Refused, gds_xor.Unusable) as problem:
        sys.exit(f"ECO finish stopped: {problem}")
