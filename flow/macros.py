import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import odb

import common
from common import setting

level_dir = sys.argv[1]
tech, design = common.load_db(f"{level_dir}/pads.odb")
block = design.getBlock()
core = block.getCoreArea()


def dbu(value):
    return design.micronToDBU(value)


def snap(value, step):
    return int(math.floor(value / step) * step)


def index(inst, pattern):
    return int(re.search(pattern, common.plain(inst.getName())).group(1))


def outline(inst):
    box = inst.getBBox()
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def place(inst, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(x, y)
    box = outline(inst)
    # the origin moves with the orientation, so correct it to put the lower left corner at (x, y)
    inst.setLocation(2 * x - box.xMin(), 2 * y - box.yMin())
    inst.setPlacementStatus("FIRM")


def keep_out(inst, halo):
    odb.dbBox_create(inst, dbu(halo), dbu(halo), dbu(halo), dbu(halo))


x_grid, y_grid = dbu(0.48), dbu(0.42)
report = [f"{'instance':36} {'orient':6} {'x_um':>9} {'y_um':>9} {'w_um':>8} {'h_um':>8}"]

# framers: one column at the east edge, each centred on its link data pad
framers = sorted(common.instances_of(design, "link_framer"), key=lambda inst: index(inst, r"g_link\[(\d+)\]"))
framer_master = framers[0].getMaster()
framer_width, framer_height = framer_master.getWidth(), framer_master.getHeight()
framer_x = snap(core.xMax() - dbu(setting("FRAMER_TO_CORE_EAST")) - framer_width, x_grid)
pad_pitch = None
previous = None
for link, framer in enumerate(framers):
    pad = None
    for iterm in block.findBTerm(f"link_data[{link}]").getNet().getITerms():
        if iterm.getInst().getMaster().isPad():
            pad = iterm.getInst()
    centre = (pad.getBBox().yMin() + pad.getBBox().yMax()) // 2
    if previous is not None:
        pad_pitch = centre - previous if pad_pitch is None else min(pad_pitch, centre - previous)
    previous = centre
    place(framer, framer_x, snap(centre - framer_height / 2, y_grid), "R0")
    keep_out(framer, setting("FRAMER_HALO"))
if framer_height > pad_pitch:
    sys.exit(f"framer height {common.to_um(design, framer_height)} um exceeds the east pad pitch "
             f"{common.to_um(design, pad_pitch)} um")

# SRAMs: one column in mirrored pairs, pins facing the channel between the two banks of a pair
srams = sorted(common.instances_of(design, os.environ["SRAM"]), key=lambda inst: index(inst, r"g_bank\[(\d+)\]"))
sram_master = srams[0].getMaster()
sram_width, sram_height = sram_master.getWidth(), sram_master.getHeight()
channel = dbu(setting("SRAM_CHANNEL"))
pair_height = 2 * sram_height + channel
centred = (core.xMin() + core.xMax() - sram_width) // 2
sram_x = snap(min(centred, framer_x - dbu(setting("SRAM_TO_FRAMER")) - sram_width), x_grid)
pair_gap = (core.dy() - 4 * pair_height) // 3
if pair_gap < dbu(setting("SRAM_PAIR_GAP_MIN")):
    sys.exit(f"the SRAM column needs {common.to_um(design, 4 * pair_height)} um of core height")
for pair in range(4):
    lower = core.yMin() + pair * (pair_height + pair_gap)
    upper = lower + sram_height + channel
    # the pins lie on the master's bottom edge: MX turns them up, R0 keeps them down
    place(srams[2 * pair], sram_x, snap(lower - core.yMin(), y_grid) + core.yMin(), "MX")
    place(srams[2 * pair + 1], sram_x, snap(upper - core.yMin(), y_grid) + core.yMin(), "R0")
for sram in srams:
    keep_out(sram, setting("SRAM_HALO"))

for inst in framers + srams:
    box = outline(inst)
    report.append(f"{common.plain(inst.getName()):36} {inst.getOrient():6} {common.to_um(design, box.xMin()):9.2f} "
                  f"{common.to_um(design, box.yMin()):9.2f} {common.to_um(design, box.dx()):8.2f} "
                  f"{common.to_um(design, box.dy()):8.2f}")

# legality: inside the core, on the grid, no overlap
errors = []
macros = framers + srams
for position, inst in enumerate(macros):
    box = outline(inst)
    if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
        errors.append(f"{common.plain(inst.getName())} lies outside the core")
    if box.xMin() % 5 or box.yMin() % 5:
        errors.append(f"{common.plain(inst.getName())} is off the manufacturing grid")
    for other in macros[position + 1:]:
        near = outline(other)
        if min(box.xMax(), near.xMax()) > max(box.xMin(), near.xMin()) and \
                min(box.yMax(), near.yMax()) > max(box.yMin(), near.yMin()):
            errors.append(f"{common.plain(inst.getName())} overlaps {common.plain(other.getName())}")
if errors:
    sys.exit("\n".join(errors))

# the read register and its multiplexer sit in the band east of the SRAMs, so that the bank outputs run
# vertically there and not over the SRAMs, whose Metal2 and Metal4 are blocked
band = odb.dbRegion_create(block, "read_path")
band.setRegionType("EXCLUSIVE")
band_west = sram_x + sram_width + dbu(setting("SRAM_HALO"))
odb.dbBox_create(band, band_west, core.yMin(), band_west + dbu(setting("READ_BAND")), core.yMax())
members = [inst for inst in block.getInsts() if re.match(r"u_schedule\.schedule_data\\?\[\d+\\?\]_reg$", inst.getName())]
if len(members) != 64:
    sys.exit(f"expected the 64 flops of the read register, found {len(members)}")

# the second stage of the read multiplexer goes with it: every gate in the register's input cone back to
# the outputs of the first stage
pair_net = re.compile(r"u_schedule\.g_pair\\?\[([0-3])\\?\]\.data\\?\[(\d+)\\?\]$")
cone = set()
pending = [iterm for inst in members for iterm in inst.getITerms() if iterm.getMTerm().getName() == "D"]
while pending:
    net = pending.pop().getNet()
    driver = net.getFirstOutput() if net else None
    if driver is None or pair_net.match(net.getName()):
        continue
    inst = driver.getInst()
    if inst.getName() in cone or inst.getMaster().isBlock() or inst.getMaster().isSequential():
        continue
    cone.add(inst.getName())
    pending += [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
group = odb.dbGroup_create(band, "read_path")
for inst in members + [block.findInst(name) for name in sorted(cone)]:
    group.addInst(inst)

# The first stage of each pair lies in the pair's pin channel, where both banks' outputs of one bit face
# each other. Its gates are those whose outputs feed only that bit's cone, so a select buffer shared by many
# bits stays free.
pair_cones = {}
pair_bits = {}
for net in block.getNets():
    match = pair_net.match(net.getName())
    if not match:
        continue
    pair = int(match.group(1))
    owned = set()
    frontier = [net]
    while frontier:
        driver = frontier.pop().getFirstOutput()
        if driver is None:
            continue
        inst = driver.getInst()
        if inst.getMaster().isBlock() or inst.getMaster().isSequential() or inst.getName() in owned:
            continue
        output = driver.getNet()
        if inst.getName() != net.getFirstOutput().getInst().getName() and \
                any(load.getInst().getName() not in owned for load in output.getITerms() if load.isInputSignal()):
            continue
        owned.add(inst.getName())
        frontier += [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet()]
    pair_cones.setdefault(pair, set()).update(owned)
    pair_bits.setdefault(pair, {})[int(match.group(2))] = owned
if sorted(pair_cones) != [0, 1, 2, 3] or min(len(cells) for cells in pair_cones.values()) < 64:
    sys.exit(f"first read stage: expected at least 64 gates in each of 4 pairs, found "
             f"{ {pair: len(cells) for pair, cells in pair_cones.items()} }")
# rows end at the keep-outs, so no rail is left in the narrow gaps between framers
common.tcl(design, f"cut_rows -halo_width_x {max(setting('SRAM_HALO'), setting('FRAMER_HALO'))} "
                   f"-halo_width_y {max(setting('SRAM_HALO'), setting('FRAMER_HALO'))}")

# each bit's first-stage gates are fixed in one row at the middle of its channel, centred on the column of
# that bit's output pins, which both banks of the pair share
dout = {}
for mterm in sram_master.getMTerms():
    match = re.match(r"A_DOUT\[(\d+)\]$", mterm.getName())
    if match:
        box = mterm.getBBox()
        dout[int(match.group(1))] = (box.xMin() + box.xMax()) // 2
site = None
for pair in range(4):
    lower, upper = outline(srams[2 * pair]), outline(srams[2 * pair + 1])
    middle = (lower.yMax() + upper.yMin()) // 2
    rows = [row for row in block.getRows() if row.getBBox().yMin() <= middle < row.getBBox().yMax()
            and row.getBBox().xMin() <= lower.xMin() and row.getBBox().xMax() >= lower.xMax()]
    if len(rows) != 1:
        sys.exit(f"pair {pair}: {len(rows)} rows across the middle of the channel")
    row = rows[0]
    site_width = row.getSite().getWidth()
    placed = 0
    for bit in range(64):
        cells = sorted((block.findInst(name) for name in pair_bits[pair][bit]), key=lambda inst: inst.getName())
        width = sum(inst.getMaster().getWidth() for inst in cells)
        x = lower.xMin() + dout[bit] - width // 2
        x = row.getOrigin()[0] + (x - row.getOrigin()[0]) // site_width * site_width
        for inst in cells:
            inst.setOrient(row.getOrient())
            inst.setLocation(x, row.getOrigin()[1])
            inst.setPlacementStatus("FIRM")
            x += inst.getMaster().getWidth()
            placed += 1
    report.append(f"read pair {pair}: {placed} first-stage gates fixed in the channel of banks {2 * pair} and "
                  f"{2 * pair + 1} at y {common.to_um(design, row.getOrigin()[1]):.2f} um")

report.append(f"read register and multiplexer: {len(members) + len(cone)} cells in the band east of the SRAMs")
report.append(f"SRAM pair gap {common.to_um(design, pair_gap):.2f} um, channel {setting('SRAM_CHANNEL')} um")
report.append(f"framer column x {common.to_um(design, framer_x):.2f} um, east pad pitch "
              f"{common.to_um(design, pad_pitch):.2f} um")
design.writeDb(f"{level_dir}/macros.odb")
with open(f"{level_dir}/macros.rpt", "w") as out:
    out.write("\n".join(report) + "\n")
