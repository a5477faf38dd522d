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
parser.add_argument("--limit", type=float, required=True,
                    help="highest chip utilization in percent without the spare cells")
parser.add_argument("--spare-limit", type=float, required=True,
                    help="highest chip utilization in percent with the spare cells counted")
arguments = parser.parse_args()
report.start(arguments.report)

START = 52.0
LOWEST = 50.0
FRAMERS = 16


def measure(block):
    core = block.getCoreArea()
    scale = block.getDbUnitsPerMicron()
    core_area = core.dx() / scale * core.dy() / scale
    cells = macros = sram = spares = 0.0
    unplaced = []
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.isBlock():
            macros += common_odb.area(block, master)
            if master.getName().startswith("RM_IHPSG13"):
                sram += common_odb.area(block, master)
        elif common_odb.is_standard_cell(instance):
            cells += common_odb.area(block, master)
            if common_odb.plain(instance.getName()).startswith("spare_"):
                spares += common_odb.area(block, master)
        else:
            continue
        if not common_odb.is_placed(instance):
            unplaced.append(instance.getName())
    return {"core": core_area, "cells": cells, "macros": macros, "sram": sram, "spares": spares, "unplaced": unplaced}


top = common_odb.open_block(arguments.top)
framer = common_odb.open_block(arguments.framer)
if top.getName() != "glazingbar" or framer.getName() != "link_framer":
    sys.exit(f"expected glazingbar and link_framer, found {top.getName()} and {framer.getName()}")
framer_copies = sum(1 for instance in top.getInsts() if instance.getMaster().getName() == "link_framer")
if framer_copies != FRAMERS:
    sys.exit(f"glazingbar holds {framer_copies} link_framer instances, expected {FRAMERS}")

levels = {"glazingbar": measure(top), "link_framer": measure(framer)}
failures = []
lines = ["Utilization of the routed databases",
         f"specification: the core is sized to a starting utilization of {START:.0f}%, counted as all standard-cell "
         "area of both levels plus the SRAM area over the core",
         f"pass bar: that count lies between {LOWEST:.0f}% and {arguments.limit:.2f}% after routing without the spare "
         f"cells, and at most {arguments.spare_limit:.2f}% with them",
         "",
         f"{'level':12} {'core um2':>10} {'cell um2':>10} {'spare um2':>10} {'macro um2':>10} {'utilization':>12} "
         f"{'density':>8}"]
for name, level in levels.items():
    if level["core"] <= 0 or level["cells"] <= 0:
        failures.append(f"{name} has no core or no standard cells")
        continue
    if level["spares"] <= 0:
        failures.append(f"{name} has no spare cells")
    if level["unplaced"]:
        failures.append(f"{name} has {len(level['unplaced'])} unplaced instances, first {level['unplaced'][0]}")
    utilization = 100.0 * (level["cells"] + level["macros"]) / level["core"]
    # placed density: standard cells over the core area that the macros leave free
    density = 100.0 * level["cells"] / (level["core"] - level["macros"])
    lines.append(f"{name:12} {level['core']:10.0f} {level['cells']:10.0f} {level['spares']:10.0f} {level['macros']:10.0f} "
                 f"{utilization:11.1f}% {density:7.1f}%")

top_level = levels["glazingbar"]
framer_level = levels["link_framer"]
chip_cells = top_level["cells"] + FRAMERS * framer_level["cells"]
chip_spares = top_level["spares"] + FRAMERS * framer_level["spares"]
if top_level["sram"] <= 0:
    failures.append("glazingbar has no SRAM macros")
if top_level["core"] > 0:
    chip = 100.0 * (chip_cells + top_level["sram"]) / top_level["core"]
    without = 100.0 * (chip_cells - chip_spares + top_level["sram"]) / top_level["core"]
    lines.append("")
    lines.append(f"chip count: {chip_cells:.0f} um2 of standard cells ({FRAMERS} framers included), of which "
                 f"{chip_spares:.0f} um2 are spare cells, and {top_level['sram']:.0f} um2 of SRAM over "
                 f"{top_level['core']:.0f} um2 of core")
    lines.append(f"chip utilization without spares {without:.2f}%, with spares {chip:.2f}%")
    if not LOWEST <= without <= arguments.limit:
        failures.append(f"chip utilization without spares {without:.2f}% outside {LOWEST:.0f}% to {arguments.limit:.2f}%")
    if chip > arguments.spare_limit:
        failures.append(f"chip utilization with spares {chip:.2f}% over {arguments.spare_limit:.2f}%")

report.finish(arguments.report, lines, failures)
