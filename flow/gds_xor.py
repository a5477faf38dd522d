import argparse
import collections
import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# exit status: 0 no difference on a base or held layer, 1 a difference there, 2 the check could not run
LAYER_PROPERTIES = f"{os.environ.get('PDK_ROOT', '')}/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
# where what is left over covers more than this share of the die, the layer is compared in tiles over the whole
# die, which is faster than a flat XOR within a large and fragmented area
LARGE, TILE_UM, THREADS = 0.01, 250, 4
BACK_END = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
            "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"}


class Unusable(Exception):
    pass


def layer_names():
    """{(layer, datatype): "Metal2.filler"} from the kit's layer properties."""
    if not os.path.exists(LAYER_PROPERTIES):
        raise Unusable(f"missing layer map {LAYER_PROPERTIES}")
    names = {}
    for entry in ElementTree.parse(LAYER_PROPERTIES).getroot().iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        match = re.match(r"\s*(\d+)/(\d+)", source or "")
        if name and match:
            names[(int(match.group(1)), int(match.group(2)))] = name.strip()
    if not names:
        raise Unusable(f"no layer in {LAYER_PROPERTIES}")
    return names


def read(path):
    if not os.path.exists(path):
        raise Unusable(f"missing layout {path}")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Unusable(f"{path}: {len(tops)} top cells")
    return layout, tops[0]


def used_layers(layout, top):
    return {(info.layer, info.datatype) for index, info in zip(layout.layer_indexes(), layout.layer_infos())
            if not top.bbox(index).empty()}


def placed(child):
    """A placement without the cell index, which differs between two layouts of the same cells."""
    array = child.cell_inst
    return f"{array.cplx_trans} {array.a} {array.b} {array.na} {array.nb}" if array.is_regular_array() else f"{array.cplx_trans}"


def cell_digests(layout):
    """{cell index: digest of its shapes and of its children's placements and digests}, for every cell."""
    digests = {}
    layers = sorted(zip(layout.layer_indexes(), layout.layer_infos()), key=lambda item: (item[1].layer, item[1].datatype))
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        content = hashlib.md5()
        for layer, info in layers:
            shapes = sorted(str(shape) for shape in cell.shapes(layer).each())
            if shapes:
                content.update(f"{info.layer}/{info.datatype}:".encode())
                content.update("\n".join(shapes).encode())
        for placement in sorted(f"{digests[child.cell_index]} {placed(child)}" for child in cell.each_inst()):
            content.update(placement.encode())
        digests[index] = content.hexdigest()
    return digests


def unmatched(first, second):
    """Top shapes and placements of one layout that the other has not, as a scratch cell in each layout."""
    scratches = []
    keys = []
    for layout, top in (first, second):
        digests = cell_digests(layout)
        placements = collections.defaultdict(list)
        for child in top.each_inst():
            placements[f"{digests[child.cell_index]} {placed(child)}"].append(child)
        shapes = collections.defaultdict(list)
        for layer, info in zip(layout.layer_indexes(), layout.layer_infos()):
            for shape in top.shapes(layer).each():
                shapes[f"{info.layer}/{info.datatype} {shape}"].append(shape)
        keys.append((placements, shapes))
    for (layout, top), (placements, shapes), (other_placements, other_shapes) in zip((first, second), keys, keys[::-1]):
        scratch = layout.create_cell("xor_scratch")
        for key in sorted(placements):
            for child in placements[key][len(other_placements.get(key, ())):]:
                scratch.insert(child.cell_inst)
        for key in sorted(shapes):
            for shape in shapes[key][len(other_shapes.get(key, ())):]:
                scratch.shapes(shape.layer).insert(shape)
        scratches.append(scratch)
    return scratches


def texts(layout, cell, layer):
    found = collections.Counter()
    shapes = cell.begin_shapes_rec(layer)
    shapes.shape_flags = db.Shapes.STexts
    for item in shapes.each():
        text = item.shape().text.transformed(item.trans())
        found[(text.string, text.x, text.y)] += 1
    return found


def tiled_xor(first, second, pair):
    (layout_a, top_a), (layout_b, top_b) = first, second
    processor = db.TilingProcessor()
    processor.dbu = layout_a.dbu
    processor.tile_size(TILE_UM, TILE_UM)
    processor.threads = THREADS
    processor.input("a", layout_a, top_a.cell_index(), layout_a.layer(*pair))
    processor.input("b", layout_b, top_b.cell_index(), layout_b.layer(*pair))
    region = db.Region()
    processor.output("x", region)
    processor.queue("_output(x, a ^ b)")
    processor.execute(f"xor {pair[0]}/{pair[1]}")
    return region.merged()


def xor_layers(first, second, pairs):
    """{pair: (xor region, count of texts that differ)}, equal to a flat XOR of the two top cells.

    Placements and top shapes that both layouts hold alike cover the same area in both, so every difference lies
    within the shapes that are left over, and the flat XOR is taken only there."""
    (layout_a, top_a), (layout_b, top_b) = first, second
    if abs(layout_a.dbu - layout_b.dbu) > 1e-9:
        raise Unusable(f"database units differ ({layout_a.dbu} and {layout_b.dbu})")
    scratch_a, scratch_b = unmatched(first, second)
    differences = {}
    for pair in pairs:
        layer_a, layer_b = layout_a.layer(*pair), layout_b.layer(*pair)
        candidate = (db.Region(scratch_a.begin_shapes_rec(layer_a)) + db.Region(scratch_b.begin_shapes_rec(layer_b)))
        candidate.merge()
        region = db.Region()
        if candidate.area() > LARGE * top_a.bbox().area():
            region = tiled_xor(first, second, pair)
        elif not candidate.is_empty():
            flat_a = db.Region(db.RecursiveShapeIterator(layout_a, top_a, layer_a, candidate, True)) & candidate
            flat_b = db.Region(db.RecursiveShapeIterator(layout_b, top_b, layer_b, candidate, True)) & candidate
            region = (flat_a ^ flat_b).merged()
        text_a, text_b = texts(layout_a, scratch_a, layer_a), texts(layout_b, scratch_b, layer_b)
        differences[pair] = (region, sum(((text_a - text_b) + (text_b - text_a)).values()))
    layout_a.delete_cell(scratch_a.cell_index())
    layout_b.delete_cell(scratch_b.cell_index())
    return differences


def layer_class(name, held):
    base_name = name.split(".")[0]
    if base_name in held:
        return "held"
    return "free" if base_name in BACK_END else "base"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("changed")
    parser.add_argument("--held", default="", help="comma-separated layer names that must not differ")
    parser.add_argument("--list", required=True, help="file for the list of changed layers")
    arguments = parser.parse_args()
    start = time.time()
    if os.path.exists(arguments.list):
        os.remove(arguments.list)

    names = layer_names()
    held = {name for name in arguments.held.split(",") if name}
    unknown_held = held - {name.split(".")[0] for name in names.values()}
    if unknown_held:
        raise Unusable(f"held layers not in the kit's layer map: {', '.join(sorted(unknown_held))}")
    first, second = read(arguments.reference), read(arguments.changed)
    if first[1].name != second[1].name:
        raise Unusable(f"top cells differ ({first[1].name} and {second[1].name})")
    pairs = sorted(used_layers(*first) | used_layers(*second))
    unknown = [f"{layer}/{datatype}" for layer, datatype in pairs if (layer, datatype) not in names]
    if unknown:
        raise Unusable(f"layers not in the kit's layer map: {', '.join(unknown)}")

    differences = xor_layers(first, second, pairs)
    dbu = first[0].dbu
    lines, broken = [], []
    for pair in pairs:
        region, changed_texts = differences[pair]
        if region.is_empty() and not changed_texts:
            continue
        name = names[pair]
        kind = layer_class(name, held)
        line = (f"{name:<20} {pair[0]:>3}/{pair[1]:<3} {region.area() * dbu * dbu:14.3f} um2 "
                f"{region.count():8d} shapes {changed_texts:5d} texts  {kind}")
        lines.append(line)
        if kind != "free":
            broken.append(name)
    with open(arguments.list, "w") as out:
        out.write("".join(line + "\n" for line in lines))
    print(f"{arguments.changed} against {arguments.reference}, {len(pairs)} layers")
    print("\n".join(lines) if lines else "no layer differs")
    print(f"run time {time.time() - start:.1f} s")
    if broken:
        print(f"GDS XOR FAIL: {len(broken)} base or held layers differ: {', '.join(broken)}")
        return 1
    changed = sorted({line.split()[0].split(".")[0] for line in lines})
    print(f"GDS XOR PASS: {len(lines)} layers differ, all outside the base and held layers "
          f"({', '.join(changed) if changed else 'none'})")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Unusable as problem:
        print(f"GDS XOR FAIL: the check could not run: {problem}")
        sys.exit(2)
    except Exception as problem:
        print(f"GDS XOR FAIL: the check could not run: {type(problem).__name__}: {problem}")
        sys.exit(2)
