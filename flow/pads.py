import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import common
import pad_ring
from common import tcl

level_dir, order_file = sys.argv[1], sys.argv[2]
tech, design = common.load_db(f"{level_dir}/floorplan.odb")
block = design.getBlock()
values = pad_ring.settings()

ROWS = {"north": "IO_NORTH", "east": "IO_EAST", "south": "IO_SOUTH", "west": "IO_WEST"}


def signal_pad(port):
    # the pad whose pad pin carries the port
    bterm = block.findBTerm(port)
    if bterm is None:
        return None
    for iterm in bterm.getNet().getITerms():
        if iterm.getInst().getMaster().isPad():
            return iterm.getInst()
    return None


order = pad_ring.read_order(order_file)
errors = []
for edge, rows in order.items():
    for position, name, signal in rows:
        inst = common.find_inst(block, name)
        if signal in pad_ring.SUPPLY_MASTERS:
            master = pad_ring.SUPPLY_MASTERS[signal]
            if inst is None or inst.getMaster().getName() != master:
                errors.append(f"{name}: no {master} of that name")
        else:
            found = signal_pad(signal)
            if found is None:
                errors.append(f"{signal}: no pad drives or receives this port")
            elif inst is None or found.getName() != inst.getName():
                errors.append(f"{signal}: the port's pad is {common.plain(found.getName())}, the order names {name}")

placed = {name for rows in order.values() for _, name, _ in rows}
for inst in block.getInsts():
    if inst.getMaster().isPad() and common.plain(inst.getName()) not in placed:
        errors.append(f"{common.plain(inst.getName())}: pad missing from {order_file}")
if errors:
    sys.exit("\n".join(errors))

# the platform's pad ring: IO rows inside the bond pads and the seal ring
depth = values["PAD_DEPTH"]
for net, kind in (("VDD", "power"), ("VSS", "ground"), ("IOVDD", "power"), ("IOVSS", "ground")):
    tcl(design, f"add_global_connection -net {{{net}}} -pin_pattern {{^{net.lower()}$}} -{kind}")
tcl(design, f"make_fake_io_site -name IOLibSite -width 1 -height {depth}")
tcl(design, f"make_fake_io_site -name IOLibCSite -width {depth} -height {depth}")
tcl(design, f"make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite "
            f"-offset {pad_ring.row_offset(values)}")

# pads spread evenly along each edge, south to north and west to east
die_side = common.to_um(design, block.getDieArea().dx())
report = [f"{'edge':6} {'position':>8} {'offset_um':>10}  instance  signal"]
for edge, position, name, signal, location, _ in pad_ring.placed_order(order_file, die_side, values):
    tcl(design, f"place_pad -row {ROWS[edge]} -location {location} {{{common.find_inst(block, name).getName()}}}")
    report.append(f"{edge:6} {position:8d} {location:10.1f}  {name}  {signal}")

tcl(design, "place_corners sg13g2_Corner")
fillers = "sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200"
for row in ROWS.values():
    tcl(design, f"place_io_fill -row {row} {fillers}")
tcl(design, "connect_by_abutment")
# each port's terminal is the bond pad's, which place_bondpad makes; a second one on the pad cell stops the router
along, across = pad_ring.bond_pad_offset(values)
tcl(design, f"place_bondpad -bond {os.environ['BOND_PAD']} *u_pad* -offset {{{along} {across}}}")
tcl(design, "remove_io_rows")
# signal ports only: every supply port has a terminal on each of its pads
doubled = [bterm.getName() for bterm in block.getBTerms()
           if bterm.getSigType() not in ("POWER", "GROUND") and len(bterm.getBPins()) > 1]
if doubled:
    sys.exit(f"ports with more than one terminal: {doubled[:10]}")

design.writeDb(f"{level_dir}/pads.odb")
with open(f"{level_dir}/pads.rpt", "w") as out:
    out.write("\n".join(report) + "\n")
