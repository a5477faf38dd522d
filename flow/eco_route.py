import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import common
from common import tcl

level_dir = sys.argv[1]
tech, design = common.load_db(f"{level_dir}/eco_edit.odb")
block = design.getBlock()
with open(f"{level_dir}/eco_nets.txt") as listing:
    changed = {line.strip() for line in listing if line.strip()}
bottom = os.environ["MIN_ROUTING_LAYER"]
top = os.environ["ECO_TOP_ROUTING_LAYER"]
margin = common.um(design, common.setting("ECO_ROUTE_MARGIN"))

def shapes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                for box in via.getBoxes():
                    yield box.getTechLayer(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())
            else:
                yield shape.getTechLayer(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())

    # the path iterator passes over patches, which are placed from the last point on the current layer
    offsets = patch_offsets(wire)
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    x = y = 0
    while (opcode := decoder.next()) != odb.dbWireDecoder.END_DECODE:
        if opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, _ = decoder.getPoint_ext()
        elif opcode == odb.dbWireDecoder.RECT:
            x1, y1, x2, y2 = offsets.pop(0)
            yield decoder.getLayer(), (x + x1, y + y1, x + x2, y + y2)


# The decoder gives no patch's offsets to Python, so they are read from the wire's codes, where a patch is code
# 14 followed by three operands.
def patch_offsets(wire):
    codes = [wire.getOpcode(index) & 0x1F for index in range(wire.length())]
    return [tuple(wire.getData(index + offset) for offset in range(4)) for index, code in enumerate(codes) if code == 14]


# A pin that had no wire in the base, such as a spare's output or an unused tie cell's, may lie under another
# net's wire, which the router cannot reach. A pass that ends with violations against held wiring names those
# nets in eco_released.txt and ends with exit code 3; the next pass routes them again with the changed ones, if
# they stay below the held layers.
top_level = tech.getDB().getTech().findLayer(top).getRoutingLevel()
released_file = f"{level_dir}/eco_released.txt"
released = set()
if os.path.exists(released_file):
    with open(released_file) as listing:
        released = {line.strip() for line in listing if line.strip()}
for name in sorted(released):
    net = block.findNet(name)
    if any(layer.getType() == "ROUTING" and layer.getRoutingLevel() > top_level for layer, _ in shapes(net.getWire())):
        sys.exit(f"net {name} blocks a changed net and reaches above {top}")
    odb.dbWire_destroy(net.getWire())
    print(f"eco route: {name} blocks a changed net and is routed again")
changed |= released

# window around the changed nets' pins
boxes = []
for name in sorted(changed):
    net = block.findNet(name)
    if net is None:
        sys.exit(f"net {name} is not in the edited database")
    for iterm in net.getITerms():
        boxes.append(iterm.getInst().getBBox())
window = odb.Rect(min(box.xMin() for box in boxes) - margin, min(box.yMin() for box in boxes) - margin,
                  max(box.xMax() for box in boxes) + margin, max(box.yMax() for box in boxes) + margin)


# The router rips up and reroutes neighbours and may take any layer, so this session is a scratch copy in which
# every other net is held: its wires in the window become obstructions and the net is removed. Outside the window
# every routing layer is blocked. Made special instead, such nets crash the detailed router as it writes its
# access points.
obstructions = []
held = []
held_shapes = []
for net in block.getNets():
    if net.isSpecial() or (net.getName() in changed and len(net.getITerms()) > 1):
        continue
    wire = net.getWire()
    if wire is not None:
        for layer, (x1, y1, x2, y2) in shapes(wire):
            if x2 >= window.xMin() and x1 <= window.xMax() and y2 >= window.yMin() and y1 <= window.yMax():
                obstructions.append(odb.dbObstruction_create(block, layer, x1, y1, x2, y2))
                held_shapes.append((layer.getName(), x1, y1, x2, y2, net.getName()))
    held.append(net)
for inst in block.getInsts():
    inst.setDoNotTouch(False)
for net in held:
    net.setDoNotTouch(False)
    odb.dbNet_destroy(net)

die = block.getDieArea()
layers = [layer for layer in tech.getDB().getTech().getLayers() if layer.getRoutingLevel() > 0]
routing = [layer for layer in layers
           if tech.getDB().getTech().findLayer(bottom).getRoutingLevel() <= layer.getRoutingLevel()]
for layer in routing:
    for x1, y1, x2, y2 in ((die.xMin(), die.yMin(), die.xMax(), window.yMin()),
                           (die.xMin(), window.yMax(), die.xMax(), die.yMax()),
                           (die.xMin(), window.yMin(), window.xMin(), window.yMax()),
                           (window.xMax(), window.yMin(), die.xMax(), window.yMax())):
        if x2 > x1 and y2 > y1:
            obstructions.append(odb.dbObstruction_create(block, layer, x1, y1, x2, y2))
print(f"eco route: {len(changed)} nets in a window of {common.to_um(design, window.dx()):.0f} x "
      f"{common.to_um(design, window.dy()):.0f} um, {len(held)} nets held, {len(obstructions)} obstructions")

tcl(design, f"set_routing_layers -signal {bottom}-{top}")
tcl(design, "global_route -verbose")
iterations = common.setting("ECO_ROUTE_ITERATIONS", int)
tcl(design, f"detailed_route -output_drc {level_dir}/eco_route_drc.rpt -droute_end_iter {iterations} -verbose 1")

# a Tcl error does not stop this session, so the result is checked here
unrouted = [name for name in sorted(changed) if block.findNet(name) is not None
            and len(block.findNet(name).getITerms()) > 1 and block.findNet(name).getWire() is None]
if unrouted:
    sys.exit(f"nets left unrouted: {' '.join(unrouted)}")
with open(f"{level_dir}/eco_route_drc.rpt") as drc:
    report = drc.read()
violations = re.findall(r"violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) "
                        r"on Layer (\S+)", report)
if len(violations) != report.count("violation type"):
    sys.exit(f"unread lines in {level_dir}/eco_route_drc.rpt")
blocking = set()
for kind, sources, *box, layer in violations:
    if "obstruction" not in sources:
        continue
    x1, y1, x2, y2 = (common.um(design, float(value)) for value in box)
    blocking |= {name for shape_layer, sx1, sy1, sx2, sy2, name in held_shapes
                 if shape_layer == layer and sx2 >= x1 and sx1 <= x2 and sy2 >= y1 and sy1 <= y2}
if blocking - released:
    with open(released_file, "w") as listing:
        listing.write("".join(f"{name}\n" for name in sorted(blocking | released)))
    print(f"eco route: {len(violations)} violations, {len(blocking - released)} held nets to route again")
    sys.exit(3)
if violations:
    sys.exit(f"{len(violations)} routing violations, in {level_dir}/eco_route_drc.rpt")

tcl(design, f"check_antennas -report_file {level_dir}/eco_route_antenna.rpt")
if os.path.getsize(f"{level_dir}/eco_route_antenna.rpt"):
    sys.exit(f"antenna violations, in {level_dir}/eco_route_antenna.rpt")


# the routed nets' wires into the edited database, shape by shape
def copy_wire(source, net):
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    target_tech = net.getBlock().getDb().getTech()
    decoder = odb.dbWireDecoder()
    decoder.begin(source)
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(net))
    junctions = {}
    layer = None
    patches = patch_offsets(source)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH:
            layer = target_tech.findLayer(decoder.getLayer().getName())
            encoder.newPath(layer, decoder.getWireType())
        elif opcode == odb.dbWireDecoder.JUNCTION:
            layer = target_tech.findLayer(decoder.getLayer().getName())
            encoder.newPath(junctions[decoder.getJunctionValue()], decoder.getWireType())
        elif opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            junctions[decoder.getJunctionId()] = encoder.addTechVia(target_tech.findVia(decoder.getTechVia().getName()))
        elif opcode == odb.dbWireDecoder.RECT:
            junctions[decoder.getJunctionId()] = encoder.addRect(*patches.pop(0))
        elif opcode in (odb.dbWireDecoder.ITERM, odb.dbWireDecoder.BTERM):
            continue
        else:
            sys.exit(f"{net.getName()}: wire opcode {opcode} is not copied")
    encoder.end()


def raw(wire):
    return [(wire.getOpcode(index), wire.getData(index)) for index in range(wire.length())]


edited = odb.dbDatabase.create()
odb.read_db(edited, f"{level_dir}/eco_edit.odb")
target = edited.getChip().getBlock()
routed = sorted(name for name in changed if block.findNet(name) is not None and block.findNet(name).getWire())
for name in routed:
    copy_wire(block.findNet(name).getWire(), target.findNet(name))
    if raw(block.findNet(name).getWire()) != raw(target.findNet(name).getWire()):
        sys.exit(f"{name}: the copied wire's codes differ from the routed one's")
print(f"eco route: {len(routed)} nets routed")
odb.write_db(edited, f"{level_dir}/eco_splice.odb")
