import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import common_odb
import odb
import report

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True, help="routed database of glazingbar")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()
report.start(arguments.report)

top = common_odb.open_block(arguments.top)
if top.getName() != "glazingbar":
    report.abort(arguments.report, f"expected glazingbar, found {top.getName()}")
metal5 = top.getDataBase().getTech().findLayer("Metal5")
if metal5 is None:
    report.abort(arguments.report, "the technology has no Metal5")
highest_signal_level = metal5.getRoutingLevel()
scale = top.getDbUnitsPerMicron()


def above_metal5(layer):
    return layer is not None and layer.getRoutingLevel() > highest_signal_level


def via_top(via):
    return via.getTopLayer() if via is not None else None


# shapes above Metal5 as (source, layer, box)
def high_shapes(net):
    shapes = []
    wire = net.getWire()
    if wire is not None:
        iterator = odb.dbWirePathItr()
        iterator.begin(wire)
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        while iterator.getNextPath(path):
            while iterator.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    layer = via_top(shape.getTechVia()) or via_top(shape.getVia())
                else:
                    layer = shape.getTechLayer()
                if above_metal5(layer):
                    shapes.append(("wire", layer, shape.getBox()))
    for special in net.getSWires():
        for box in special.getWires():
            if box.isVia():
                layer = via_top(box.getTechVia()) or via_top(box.getBlockVia())
            else:
                layer = box.getTechLayer()
            if above_metal5(layer):
                shapes.append(("special wire", layer, box))
    for terminal in net.getBTerms():
        for pin in terminal.getBPins():
            for box in pin.getBoxes():
                if above_metal5(box.getTechLayer()):
                    shapes.append(("port pin", box.getTechLayer(), box))
    return shapes


def inside(box, outline):
    return (box.xMin() >= outline.xMin() and box.yMin() >= outline.yMin() and box.xMax() <= outline.xMax()
            and box.yMax() <= outline.yMax())


def microns(box):
    return (f"({box.xMin() / scale:.3f} {box.yMin() / scale:.3f}) "
            f"({box.xMax() / scale:.3f} {box.yMax() / scale:.3f})")


lines = ["Signal nets above Metal5 in the routed top",
         "requirement: signals route on Metal1 to Metal5, and TopMetal1 and TopMetal2 carry the grid",
         "pass bar: a signal net with a wire, via or pin above Metal5 joins exactly one IO pad cell pin and one "
         "bond pad and nothing else, and each such shape lies within one of their outlines",
         "",
         f"{'net':16} {'pad cell':22} {'bond pad':30} {'shapes':>6}  layers"]
failures = []
checked = 0
for net in sorted(top.getNets(), key=lambda net: net.getName()):
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    shapes = high_shapes(net)
    if not shapes:
        continue
    checked += 1
    name = common_odb.plain(net.getName())
    pins = list(net.getITerms())
    pad_pins = [pin for pin in pins if pin.getInst().getMaster().getName().startswith("sg13g2_IOPad")]
    bond_pins = [pin for pin in pins if pin.getInst().getMaster().getName().startswith("bondpad")]
    pad_name = common_odb.plain(pad_pins[0].getInst().getName()) if len(pad_pins) == 1 else f"{len(pad_pins)} pad pins"
    bond_name = common_odb.plain(bond_pins[0].getInst().getName()) if len(bond_pins) == 1 else f"{len(bond_pins)} bond pads"
    layers = sorted({f"{layer.getName()} {source}" for source, layer, _ in shapes})
    lines.append(f"{name:16} {pad_name:22} {bond_name:30} {len(shapes):6d}  {', '.join(layers)}")

    if len(pad_pins) != 1 or len(bond_pins) != 1 or len(pins) != 2:
        failures.append(f"{name} joins {len(pad_pins)} pad cell pins, {len(bond_pins)} bond pads and "
                        f"{len(pins) - len(pad_pins) - len(bond_pins)} other pins")
        outlines = []
    else:
        outlines = [pad_pins[0].getInst().getBBox(), bond_pins[0].getInst().getBBox()]
    for source, layer, box in shapes:
        if not any(inside(box, outline) for outline in outlines):
            failures.append(f"{name}: {source} on {layer.getName()} at {microns(box)} lies outside its pad cell "
                            "and bond pad")

lines += ["", f"{checked} signal nets above Metal5, {len(failures)} faults"]
lines += [f"  {failure}" for failure in failures]
report.finish(arguments.report, lines, [f"{len(failures)} faults on signal nets above Metal5"] if failures else [])
