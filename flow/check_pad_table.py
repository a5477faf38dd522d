import argparse
import difflib
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pad_ring
import pad_table

parser = argparse.ArgumentParser()
parser.add_argument("--pad-order", required=True)
parser.add_argument("--rtl", required=True)
parser.add_argument("--die-side", type=float, required=True)
parser.add_argument("--table", required=True)
parser.add_argument("--top", required=True)
arguments = parser.parse_args()

results = {}


def report(name, problems):
    results[name] = not problems
    print(f"{'pass' if not problems else 'FAIL'} {name}")
    for problem in problems[:20]:
        print(f"  {problem}")


# committed table against a fresh one
values = pad_ring.settings()
fresh = pad_table.table(arguments.pad_order, arguments.rtl, arguments.die_side, values).splitlines()
committed = open(arguments.table).read().splitlines() if os.path.exists(arguments.table) else []
difference = list(difflib.unified_diff(committed, fresh, arguments.table, "regenerated", lineterm="", n=0))
report(f"{arguments.table} as generated from {arguments.pad_order}",
       difference[2:] if committed else [f"{arguments.table} is missing"])

# placed pads and bond pads against the table
if not os.path.exists(arguments.top):
    sys.exit(f"{arguments.top} is missing")
block = odb.read_db(odb.dbDatabase.create(), arguments.top).getChip().getBlock()
unit = block.getDbUnitsPerMicron()
die = block.getDieArea()
problems = []
if die.xMin() != 0 or die.yMin() != 0 or die.dx() != die.dy() or abs(die.dx() / unit - arguments.die_side) > 1e-3:
    problems.append(f"die is {die.dx() / unit} x {die.dy() / unit} um, the table is drawn on {arguments.die_side} um")
cells = pad_table.pad_cells(arguments.rtl)
rows = pad_ring.placed_order(arguments.pad_order, arguments.die_side, values)
bond_pads = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName() == os.environ["BOND_PAD"]}
for edge, position, name, signal, location, centre in rows:
    escaped = name.replace("[", "\\[").replace("]", "\\]")
    pad = block.findInst(name) or block.findInst(escaped)
    bond = block.findInst(f"IO_BOND_{escaped}") or block.findInst(f"IO_BOND_{name}")
    if pad is None or bond is None:
        problems.append(f"{name}: {'pad' if pad is None else 'bond pad'} not placed")
        continue
    bond_pads.discard(bond.getName())
    box = bond.getBBox()
    placed = ((box.xMin() + box.xMax()) / 2 / unit, (box.yMin() + box.yMax()) / 2 / unit)
    if max(abs(placed[0] - centre[0]), abs(placed[1] - centre[1])) > 1e-3:
        problems.append(f"{signal} ({name}) bond pad at ({placed[0]:.2f}, {placed[1]:.2f}) um, "
                        f"table ({centre[0]:.2f}, {centre[1]:.2f}) um")
    if pad.getMaster().getName() != pad_table.cell_of(cells, name, signal):
        problems.append(f"{signal} ({name}) is a {pad.getMaster().getName()}")
problems += [f"{name}: bond pad missing from the table" for name in sorted(bond_pads)]
report(f"placed pads and bond pads of {arguments.top} as in the table", problems)

# core clock pad first on the south row, next to the southwest corner cell
problems = []
south = [(position, signal) for edge, position, _, signal, _, _ in rows if edge == "south"]
if (0, "core_clk") not in south:
    problems.append(f"the table has {dict(south).get(0, 'no pad')} at south position 0")
pad = block.findInst("u_pad_core_clk")
if pad is None:
    problems.append("u_pad_core_clk is not placed")
else:
    box = pad.getBBox()
    row = round(pad_ring.row_offset(values) * unit)
    if box.yMin() != row:
        problems.append(f"u_pad_core_clk lies at y {box.yMin() / unit} um, off the south pad row at {row / unit} um")
    west = [inst.getName() for inst in block.getInsts()
            if inst.getMaster().isPad() and inst.getName() != pad.getName()
            and inst.getBBox().yMin() == row and inst.getBBox().xMax() <= box.xMin()
            and not inst.getMaster().getName().startswith("sg13g2_Filler")]
    if west != ["IO_CORNER_SOUTH_WEST_INST"]:
        problems.append(f"cells between u_pad_core_clk and the southwest corner: {west}")
report("core_clk at the southwest corner", problems)

failed = [name for name, passed in results.items() if not passed]
sys.exit(f"{len(failed)} pad table checks failed" if failed else 0)
