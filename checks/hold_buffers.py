import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import common_odb
import report

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True, help="routed database of glazingbar")
parser.add_argument("--framer", required=True, help="routed database of link_framer")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()
report.start(arguments.report)

LIMIT = 8.0
FRAMERS = 16


def measure(block):
    total = hold = clock = 0.0
    cells = count = 0
    masters = {}
    for instance in block.getInsts():
        if not common_odb.is_standard_cell(instance):
            continue
        size = common_odb.area(block, instance.getMaster())
        total += size
        cells += 1
        # the clock tree's balancing delay cells sit on clock nets and are counted apart
        if instance.getName().startswith("clock_balance_"):
            clock += size
            continue
        # repair_timing names its hold buffers hold<n>; other delay cells are counted wherever they came from
        if instance.getName().startswith("hold") or instance.getMaster().getName().startswith("sg13g2_dlygate"):
            hold += size
            count += 1
            name = instance.getMaster().getName()
            masters[name] = masters.get(name, 0) + 1
    return total, hold, cells, count, masters, clock


top = common_odb.open_block(arguments.top)
framer = common_odb.open_block(arguments.framer)
if top.getName() != "glazingbar" or framer.getName() != "link_framer":
    sys.exit(f"expected glazingbar and link_framer, found {top.getName()} and {framer.getName()}")
framer_copies = sum(1 for instance in top.getInsts() if instance.getMaster().getName() == "link_framer")
if framer_copies != FRAMERS:
    sys.exit(f"glazingbar holds {framer_copies} link_framer instances, expected {FRAMERS}")

levels = {"glazingbar": measure(top), "link_framer": measure(framer)}
top_total, top_hold, top_cells, top_count, top_masters, top_clock = levels["glazingbar"]
framer_total, framer_hold, framer_cells, framer_count, framer_masters, framer_clock = levels["link_framer"]
levels[f"chip (top and {FRAMERS} framers)"] = (top_total + FRAMERS * framer_total, top_hold + FRAMERS * framer_hold,
                                               top_cells + FRAMERS * framer_cells,
                                               top_count + FRAMERS * framer_count, {},
                                               top_clock + FRAMERS * framer_clock)

lines = ["Hold buffer area over standard-cell area, routed databases",
         f"limit (specification): hold buffers under {LIMIT:.0f}% of cell area",
         "hold buffers: instances named hold* and every other sg13g2_dlygate* cell; cell area leaves out fill, decap and tap",
         "clock balancing delay cells (clock_balance_*) are clock tree cells and are listed apart",
         "",
         f"{'level':30} {'cells':>7} {'cell um2':>10} {'hold':>6} {'hold um2':>9} {'share':>7}"]
failures = []
for name, (total, hold, cells, count, masters, clock) in levels.items():
    if cells == 0 or total <= 0:
        failures.append(f"{name} has no standard cells")
        continue
    share = 100.0 * hold / total
    lines.append(f"{name:30} {cells:7d} {total:10.0f} {count:6d} {hold:9.0f} {share:6.2f}%")
    if share >= LIMIT:
        failures.append(f"{name} {share:.2f}%")

for name in ("glazingbar", "link_framer"):
    masters = levels[name][4]
    lines.append(f"{name} hold cells: " + ", ".join(f"{master} {number}" for master, number in sorted(masters.items())))
    total, clock = levels[name][0], levels[name][5]
    lines.append(f"{name} clock balancing cells: {clock:.0f} um2, {100.0 * clock / total:.2f}% of cell area")

report.finish(arguments.report, lines, failures)
