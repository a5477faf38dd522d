import argparse
import collections
import sys

import odb

parser = argparse.ArgumentParser(description="decap cells and free sites by region of a placed level")
parser.add_argument("database")
parser.add_argument("--region", type=float, default=100.0, help="side of a square region in um")
parser.add_argument("--added", nargs=2, metavar=("BEFORE", "AFTER"),
                    help="databases around the post-route sessions, whose added cells are counted by region")
arguments = parser.parse_args()


def open_block(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        sys.exit(f"cannot read {path}")
    return database.getChip().getBlock()


def kind(master):
    if master.isBlock() or master.isPad() or not master.getType().startswith("CORE"):
        return "macro"
    if "decap" in master.getName():
        return "decap"
    if "fill" in master.getName():
        return "fill"
    return "cell"


block = open_block(arguments.database)
scale = block.getDbUnitsPerMicron()
side = int(arguments.region * scale)
core = block.getCoreArea()


def region(x, y):
    return ((x - core.xMin()) // side, (y - core.yMin()) // side)


def spread(box, totals, key):
    # area of a row or cell shared among the regions that it crosses along x
    x = box.xMin()
    while x < box.xMax():
        end = min(box.xMax(), core.xMin() + ((x - core.xMin()) // side + 1) * side)
        totals[region(x, box.yMin())][key] += (end - x) * (box.yMax() - box.yMin()) / scale ** 2
        x = end


totals = collections.defaultdict(collections.Counter)
for row in block.getRows():
    spread(row.getBBox(), totals, "rows")
counts = collections.Counter()
for instance in block.getInsts():
    what = kind(instance.getMaster())
    if what in ("cell", "decap"):
        spread(instance.getBBox(), totals, what)
        counts[what] += 1
for counter in totals.values():
    counter["free"] = counter["rows"] - counter["cell"] - counter["decap"]

# cells that the post-route sessions added, and area that they grew by resizing
if arguments.added:
    before = {instance.getName(): instance.getMaster().getArea()
              for instance in open_block(arguments.added[0]).getInsts()}
    added = 0
    for instance in open_block(arguments.added[1]).getInsts():
        master = instance.getMaster()
        if kind(master) != "cell":
            continue
        grown = master.getArea() - before.get(instance.getName(), 0)
        if grown > 0:
            box = instance.getBBox()
            totals[region((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)]["added"] += grown / scale ** 2
            added += 1
    print(f"cells added or grown by the post-route sessions: {added}")

decap_area = sum(counter["decap"] for counter in totals.values())
free_area = sum(counter["free"] for counter in totals.values())
print(f"{arguments.database}: {counts['decap']} decap cells, {decap_area:.0f} um2, "
      f"{free_area:.0f} um2 of free sites left, {arguments.region:.0f} um regions")

# density map, north at the top: decap area over row area in tenths, '-' for a region without rows
columns = 1 + max(key[0] for key in totals)
lines = 1 + max(key[1] for key in totals)
print("decap share of the row area by region (0 to 9 tenths, '-' no rows)")
for y in reversed(range(lines)):
    text = ""
    for x in range(columns):
        counter = totals.get((x, y))
        if not counter or counter["rows"] < 0.05 * arguments.region ** 2:
            text += "-"
        else:
            text += str(min(9, int(10 * counter["decap"] / counter["rows"])))
    print(f"  {text}")

# room against the additions, tightest regions first
if arguments.added:
    with_added = [(key, counter) for key, counter in totals.items() if counter["added"] > 0]
    with_added.sort(key=lambda item: item[1]["free"] / item[1]["added"])
    print("regions with added cells, tightest first (lower left in um, added, free left, decap, um2)")
    for key, counter in with_added[:12]:
        x = (core.xMin() + key[0] * side) / scale
        y = (core.yMin() + key[1] * side) / scale
        print(f"  ({x:7.1f} {y:7.1f})  {counter['added']:7.1f}  {counter['free']:8.1f}  {counter['decap']:8.1f}")
    short = [key for key, counter in with_added if counter["free"] < counter["added"]]
    shared = [counter["free"] / counter["added"] for key, counter in with_added if counter["decap"] > 0]
    if shared:
        print(f"regions with both decaps and added cells: {len(shared)}, free area left at least "
              f"{min(shared):.1f} times the added area")
    print(f"regions with added cells: {len(with_added)}, with less free area left than was added: {len(short)}")
