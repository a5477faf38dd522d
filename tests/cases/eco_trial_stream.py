import sys

import klayout.db as db

# a trial ECO stream made from release 1.3's stream: two Metal2 wires and one Metal3 wire added in free tracks
# along each layer's routing direction
# near (1400, 1320) um, and 3 um cut out of the middle of a Metal3 wire there
source, output = sys.argv[1], sys.argv[2]
WINDOW = db.DBox(1370, 1290, 1430, 1350)
WIDTH, LENGTH, CUT = 0.2, 6.0, 3.0
CLEARANCE = 0.6
METAL2, METAL3 = (10, 0), (30, 0)
CUTS_NEAR_METAL3 = [(29, 0), (49, 0)]

layout = db.Layout()
layout.read(source)
top = layout.top_cell()
dbu = layout.dbu
window = WINDOW.to_itype(dbu)
reach = round(2 * CLEARANCE / dbu)


def flat(pairs):
    region = db.Region()
    for pair in pairs:
        region.insert(top.begin_shapes_rec_overlapping(layout.layer(*pair), window.enlarged(reach, reach)))
    return region


def free_wire(free, horizontal):
    """The first wire of the trial size that lies in the free area, scanned on a 0.5 um raster."""
    step, width, length = round(0.5 / dbu), round(WIDTH / dbu), round(LENGTH / dbu)
    for y in range(window.bottom, window.top - length, step):
        for x in range(window.left, window.right - length, step):
            wire = db.Box(x, y, x + length, y + width) if horizontal else db.Box(x, y, x + width, y + length)
            if (db.Region(wire) - free).is_empty():
                return wire
    sys.exit(f"no free track for a wire near {WINDOW}")


# added wires
for pair, horizontal, count in ((METAL2, False, 2), (METAL3, True, 1)):
    metal = flat([pair, (pair[0], 2)])
    free = db.Region(window.enlarged(-reach, -reach)) - metal.sized(round(CLEARANCE / dbu))
    for _ in range(count):
        wire = free_wire(free, horizontal)
        top.shapes(layout.layer(*pair)).insert(wire)
        free -= db.Region(wire).sized(round(2 * CLEARANCE / dbu))
        print(f"added {pair[0]}/{pair[1]} {wire.to_dtype(dbu)}")

# cut wire: 3 um out of a straight Metal3 path of the top, at its point nearest the window's centre, where no
# other Metal3 and no via comes near
metal3 = flat([METAL3, (30, 2)])
cuts = flat(CUTS_NEAR_METAL3)
layer3 = layout.layer(*METAL3)
half, margin, centre = round(CUT / dbu / 2), round(2 * CUT / dbu), window.center()
for shape in sorted(top.shapes(layer3).each_overlapping(window), key=lambda item: str(item)):
    if not shape.is_path() or shape.path.num_points() != 2:
        continue
    path = shape.path
    first, last = list(path.each_point())
    axis = 0 if first.y == last.y else 1
    low, high = sorted((first.x, last.x) if axis == 0 else (first.y, last.y))
    if high - low < 2 * margin:
        continue
    middle = min(max((centre.x, centre.y)[axis], low + margin), high - margin)
    ends = [middle - half, middle + half]
    if axis == 0:
        gap = [db.Point(ends[0], first.y), db.Point(ends[1], first.y)]
        start_point, end_point = db.Point(low, first.y), db.Point(high, first.y)
    else:
        gap = [db.Point(first.x, ends[0]), db.Point(first.x, ends[1])]
        start_point, end_point = db.Point(first.x, low), db.Point(first.x, high)
    piece = db.Path(gap, path.width).polygon().bbox()
    if not piece.inside(window):
        continue
    others = metal3 - db.Region(path.polygon())
    near = db.Region(piece.enlarged(round(CLEARANCE / dbu), round(CLEARANCE / dbu)))
    if not others.interacting(near).is_empty() or not cuts.interacting(near).is_empty():
        continue
    top.shapes(layer3).erase(shape)
    for points in ([start_point, gap[0]], [gap[1], end_point]):
        top.shapes(layer3).insert(db.Path(points, path.width, path.bgn_ext, path.end_ext))
    print(f"cut {METAL3[0]}/{METAL3[1]} {db.DPath([point.to_dtype(dbu) for point in gap], WIDTH)} out of {path.to_dtype(dbu)}")
    break
else:
    sys.exit(f"no Metal3 wire to cut near {WINDOW}")

options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(output, options)
print(f"written {output}")
