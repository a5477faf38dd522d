import collections
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import common
from common import setting, tcl

level, level_dir = sys.argv[1], sys.argv[2]
tech, design = common.load_netlist(level, f"{level_dir}/synth/{level}.v")
block = design.getBlock()
db = design.getDb()
site = [s for lib in db.getLibs() for s in lib.getSites() if s.getName() == "CoreSite"][0]
site_width = common.to_um(design, site.getWidth())
row_height = common.to_um(design, site.getHeight())
report = []


def netlist_area(path):
    # the other level is read as text, since one session holds one design
    counts = collections.Counter(re.findall(r"^\s*(sg13g2_\w+)\s+\S+\s*\(", open(path).read(), re.M))
    total = 0.0
    for name, count in counts.items():
        master = db.findMaster(name)
        if master is None:
            sys.exit(f"{path}: cell {name} is not in the libraries")
        if not master.isPad() and not master.isBlock():
            total += count * common.to_um(design, master.getWidth()) * common.to_um(design, master.getHeight())
    return total


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


own_area = common.standard_cell_area(design)

if level == "link_framer":
    # the height is fixed by the east pad pitch at the top, the width follows from the area
    utilization = setting("FRAMER_UTILIZATION")
    core_height = setting("FRAMER_ROWS", int) * row_height
    core_width = snap_up(own_area / utilization / core_height, site_width)
    margin_x, margin_y = 3 * site_width, 3 * 0.42
    die = (0, 0, core_width + 2 * margin_x, core_height + 2 * margin_y)
    core = (margin_x, margin_y, margin_x + core_width, margin_y + core_height)
    report.append(f"standard-cell area      {own_area:12.1f} um2")
    report.append(f"utilization target      {utilization:12.2f}")
else:
    framer_area = netlist_area(sys.argv[3])
    srams = common.instances_of(design, os.environ["SRAM"])
    framers = common.instances_of(design, "link_framer")
    if len(srams) != 8 or len(framers) != 16:
        sys.exit(f"expected 8 SRAMs and 16 framers, found {len(srams)} and {len(framers)}")
    sram_master = srams[0].getMaster()
    sram_width = common.to_um(design, sram_master.getWidth())
    sram_height = common.to_um(design, sram_master.getHeight())
    sram_area = len(srams) * sram_width * sram_height
    total = own_area + len(framers) * framer_area + sram_area
    utilization = setting("CORE_UTILIZATION")

    # a square core of whole sites and whole rows
    grid = site_width * row_height / math.gcd(round(site_width * 100), round(row_height * 100)) * 100
    side = snap_up(math.sqrt(total / utilization), grid)

    # the SRAM column, four mirrored pairs with their pin channels, must fit the height
    column = 4 * (2 * sram_height + setting("SRAM_CHANNEL")) + 3 * setting("SRAM_PAIR_GAP_MIN")
    if side < column:
        report.append(f"core raised from {side:.2f} um to hold the SRAM column of {column:.2f} um")
        side = snap_up(column, grid)

    # the die follows from the pad rows: every edge holds its pads with a filler beside each
    pads_per_edge = collections.Counter(line.split("\t")[0] for line in open("flow/pad_order.tsv")
                                        if line.strip() and not line.startswith("edge"))
    pad_width = setting("PAD_WIDTH")
    gap = setting("PAD_GAP_MIN")
    row_needed = max(count * pad_width + (count + 1) * gap for count in pads_per_edge.values())
    ring = setting("PAD_DEPTH") + setting("BOND_PAD_SIZE") + setting("SEAL_RING_OFFSET")
    inner = max(row_needed, side + 2 * setting("CORE_TO_PAD_MIN"))
    die_side = math.ceil(inner + 2 * ring)
    offset = math.floor((die_side - side) / 2 / grid) * grid
    die = (0, 0, die_side, die_side)
    core = (offset, offset, offset + side, offset + side)

    report.append(f"top standard-cell area  {own_area:12.1f} um2")
    report.append(f"framer standard-cell    {framer_area:12.1f} um2 x {len(framers)}")
    report.append(f"SRAM area               {sram_area:12.1f} um2 ({len(srams)} x {sram_width} x {sram_height})")
    report.append(f"total counted           {total:12.1f} um2")
    report.append(f"utilization             {total / side ** 2:12.3f} (target {utilization})")
    report.append(f"pads per edge           {dict(sorted(pads_per_edge.items()))}")
    report.append(f"pad row needed          {row_needed:12.2f} um")

tcl(design, "initialize_floorplan -site CoreSite -die_area {%.3f %.3f %.3f %.3f} -core_area {%.3f %.3f %.3f %.3f}"
    % (die + core))

# the platform's tracks miss the cell grid, so Metal1 to Metal5 share one grid
for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
    tcl(design, f"make_tracks {layer} -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42")
tcl(design, "make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28")
tcl(design, "make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0")

if level == "link_framer":
    # inputs arrive from the west band, the symbol leaves east toward the DDR registers
    east = "lnk_a lnk_b scan_out"
    west = " ".join(bterm.getName() for bterm in block.getBTerms()
                    if bterm.getSigType() not in ("POWER", "GROUND") and bterm.getName() not in east.split())
    tcl(design, f"set_io_pin_constraint -pin_names {{{west}}} -region left:*")
    tcl(design, f"set_io_pin_constraint -pin_names {{{east}}} -region right:*")
    tcl(design, "place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks")

report.insert(0, f"die   {die[0]:.2f} {die[1]:.2f} {die[2]:.2f} {die[3]:.2f} um  ({die[2] - die[0]:.2f} x {die[3] - die[1]:.2f})")
report.insert(1, f"core  {core[0]:.2f} {core[1]:.2f} {core[2]:.2f} {core[3]:.2f} um  ({core[2] - core[0]:.2f} x {core[3] - core[1]:.2f})")
cells = sum(1 for inst in block.getInsts() if common.is_standard_cell(inst))
report.append(f"standard cells          {cells:12d}")

design.writeDb(f"{level_dir}/floorplan.odb")
with open(f"{level_dir}/floorplan.rpt", "w") as out:
    out.write("\n".join(report) + "\n")
