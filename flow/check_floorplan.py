import argparse
import os
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--pad-order", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--framer", required=True)
arguments = parser.parse_args()

failures = []


def check(name, problems):
    if problems:
        failures.append(name)
        print(f"FAIL {name} ({len(problems)})")
        for problem in problems[:20]:
            print(f"  {problem}")
    else:
        print(f"pass {name}")


def open_block(path):
    if not os.path.exists(path):
        sys.exit(f"{path} is missing")
    db = odb.read_db(odb.dbDatabase.create(), path)
    return db.getChip().getBlock()


def plain(name):
    return name.replace("\\", "")


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def is_standard_cell(inst):
    master = inst.getMaster()
    return master.getType().startswith("CORE") and not master.isBlock()


def cell_area(block):
    return sum(um(block, inst.getMaster().getWidth()) * um(block, inst.getMaster().getHeight())
               for inst in block.getInsts() if is_standard_cell(inst))


def setting(name):
    if name not in os.environ:
        sys.exit(f"setting {name} is missing from the environment (run through make)")
    return os.environ[name]


top = open_block(arguments.top)
framer = open_block(arguments.framer)
top_floorplan = open_block(os.path.join(os.path.dirname(arguments.top), "floorplan.odb"))
framer_floorplan = open_block(os.path.join(os.path.dirname(arguments.framer), "floorplan.odb"))

# utilization at the floorplan: all standard cells of both levels and the SRAMs over the core
macros = [inst for inst in top.getInsts() if inst.getMaster().isBlock()]
framers = [inst for inst in macros if inst.getMaster().getName() == "link_framer"]
srams = [inst for inst in macros if inst.getMaster().getName() == setting("SRAM")]
core = top.getCoreArea()
sram_area = sum(um(top, inst.getMaster().getWidth()) * um(top, inst.getMaster().getHeight()) for inst in srams)
counted = cell_area(top_floorplan) + len(framers) * cell_area(framer_floorplan) + sram_area
utilization = counted / (um(top, core.dx()) * um(top, core.dy()))
target = float(setting("CORE_UTILIZATION"))
problems = []
if core.dx() != core.dy():
    problems.append(f"core is {um(top, core.dx())} x {um(top, core.dy())} um, not square")
if abs(utilization - target) > 0.02:
    problems.append(f"utilization {utilization:.3f} against {target}")
if len(framers) != 16 or len(srams) != 8:
    problems.append(f"{len(framers)} framers and {len(srams)} SRAMs")
print(f"utilization at the floorplan {utilization:.3f}, placed standard cells {cell_area(top):.0f} um2")
check("square core near the utilization target", problems)

# keep-outs: no standard cell within a macro's halo
halos = {"link_framer": float(setting("FRAMER_HALO")), setting("SRAM"): float(setting("SRAM_HALO"))}
problems = []
zones = []
for inst in macros:
    box, halo = inst.getBBox(), inst.getHalo()
    needed = round(halos[inst.getMaster().getName()] * top.getDbUnitsPerMicron())
    if halo is None or min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) < needed:
        problems.append(f"{plain(inst.getName())} has no halo of {halos[inst.getMaster().getName()]} um")
    zones.append((plain(inst.getName()), box.xMin() - needed, box.yMin() - needed, box.xMax() + needed,
                  box.yMax() + needed))
for inst in top.getInsts():
    if not is_standard_cell(inst):
        continue
    box = inst.getBBox()
    for name, x0, y0, x1, y1 in zones:
        if box.xMax() > x0 and box.xMin() < x1 and box.yMax() > y0 and box.yMin() < y1:
            problems.append(f"{plain(inst.getName())} lies in the keep-out of {name}")
check("keep-outs around SRAMs and framers", problems)

# pin sides: each port's pad on its planned edge, the framer's inputs west and its symbol east
die = top.getDieArea()
problems = []
planned = 0
for line in open(arguments.pad_order):
    if not line.strip() or line.startswith("edge"):
        continue
    edge, position, name, signal = line.rstrip("\n").split("\t")
    planned += 1
    inst = top.findInst(name) or top.findInst(name.replace("[", "\\[").replace("]", "\\]"))
    if signal not in ("VDD", "VSS", "IOVDD", "IOVSS"):
        bterm = top.findBTerm(signal)
        pads = [iterm.getInst() for iterm in bterm.getNet().getITerms() if iterm.getInst().getMaster().isPad()] \
            if bterm else []
        inst = pads[0] if pads else None
    if inst is None:
        problems.append(f"{signal}: no pad found")
        continue
    box = inst.getBBox()
    distance = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
    found = min(distance, key=distance.get)
    if found != edge:
        problems.append(f"{signal} ({plain(inst.getName())}) is on the {found} edge, planned {edge}")
pads = sum(1 for inst in top.getInsts() if inst.getMaster().getType().startswith("PAD")
           and re.match(r"sg13g2_IOPad", inst.getMaster().getName()))
if pads != planned:
    problems.append(f"{pads} pads placed, {planned} in the pad order")
east_pins = {"lnk_a", "lnk_b", "scan_out"}
framer_die = framer.getDieArea()
for bterm in framer.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    box = bterm.getBBox()
    side = "east" if box.xMax() >= framer_die.xMax() else "west" if box.xMin() <= framer_die.xMin() else "inside"
    wanted = "east" if bterm.getName() in east_pins else "west"
    if side != wanted:
        problems.append(f"link_framer pin {bterm.getName()} is {side}, planned {wanted}")
check("pins on their planned edges", problems)

# macro orientation: SRAM pairs MX below R0 around their pin channel, framers R0 in one column
problems = []
bank = {int(re.search(r"g_bank\[(\d+)\]", plain(inst.getName())).group(1)): inst for inst in srams}
channel = float(setting("SRAM_CHANNEL"))
for pair in range(4):
    lower, upper = bank.get(2 * pair), bank.get(2 * pair + 1)
    if lower is None or upper is None:
        problems.append(f"pair {pair} is incomplete")
        continue
    if lower.getOrient() != "MX" or upper.getOrient() != "R0":
        problems.append(f"pair {pair} is {lower.getOrient()}/{upper.getOrient()}, planned MX below R0")
    gap = um(top, upper.getBBox().yMin() - lower.getBBox().yMax())
    if abs(gap - channel) > 1.0 or lower.getBBox().xMin() != upper.getBBox().xMin():
        problems.append(f"pair {pair} channel is {gap:.2f} um, planned {channel}")
columns = {inst.getBBox().xMin() for inst in framers}
if len(columns) != 1 or any(inst.getOrient() != "R0" for inst in framers):
    problems.append("framers are not one R0 column")
check("macro orientation", problems)

# routing layers: signals on Metal1 to Metal5 only
problems = []
tech = top.getDataBase().getTech()
highest = tech.findLayer("Metal5").getRoutingLevel()
if setting("MAX_ROUTING_LAYER") != "Metal5":
    problems.append(f"flow routes signals up to {setting('MAX_ROUTING_LAYER')}")
for block in (top, framer):
    if block.getMaxRoutingLayer() > highest:
        problems.append(f"{block.getName()} routes up to routing level {block.getMaxRoutingLayer()}")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        operation = decoder.next()
        while operation != odb.dbWireDecoder.END_DECODE:
            if operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
                layer = decoder.getLayer()
                if layer.getRoutingLevel() > highest:
                    problems.append(f"{block.getName()} net {plain(net.getName())} on {layer.getName()}")
                    break
            operation = decoder.next()
for bterm in framer.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.getTechLayer().getRoutingLevel() > highest:
                problems.append(f"link_framer pin {bterm.getName()} on {box.getTechLayer().getName()}")
check("signals on Metal1 to Metal5", problems)

# scan: every flip-flop is a scan flop with its test enable on the scan enable net
problems = []
for block in (top, framer):
    roots = {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if re.match(r"sg13g2_dfrbp", master):
            problems.append(f"{block.getName()} {plain(inst.getName())} is a plain flop ({master})")
        elif re.match(r"sg13g2_sdfrbp|sg13g2_slgcp", master):
            for pin in ("SCE", "SCD") if master.startswith("sg13g2_sdf") else ("SCE",):
                if inst.findITerm(pin).getNet() is None:
                    problems.append(f"{block.getName()} {plain(inst.getName())}/{pin} is unconnected")
            net = inst.findITerm("SCE").getNet()
            while net is not None:
                drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
                if not drivers or not re.match(r"sg13g2_buf_|sg13g2_dlygate", drivers[0].getInst().getMaster().getName()):
                    break
                net = drivers[0].getInst().findITerm("A").getNet()
            if net is not None:
                roots.setdefault(net.getName(), []).append(plain(inst.getName()))
    if len(roots) != 1:
        problems.append(f"{block.getName()} scan enables come from {len(roots)} nets: "
                        + ", ".join(f"{plain(name)} ({len(insts)})" for name, insts in roots.items()))
check("scan flops throughout, one scan enable", problems)


# chains: followed from each scan input through buffers, one scan data load at each step
def is_buffer(inst):
    return re.match(r"sg13g2_buf_|sg13g2_dlygate", inst.getMaster().getName()) is not None


def scan_loads(net, ends):
    found = []
    nets = [net]
    while nets:
        net = nets.pop()
        for bterm in net.getBTerms():
            if bterm.getName() == "scan_out":
                found.append(("port", bterm))
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst, pin = iterm.getInst(), iterm.getMTerm().getName()
            master = inst.getMaster().getName()
            if is_buffer(inst):
                nets.append(inst.findITerm("X").getNet())
            elif master.startswith("sg13g2_sdfrbp") and pin == "SCD":
                found.append(("flop", inst))
            elif master.startswith("sg13g2_dllrq") and pin == "D":
                found.append(("latch", inst))
            elif (master, pin) in ends or (inst.getName(), pin) in ends:
                found.append(("end", iterm))
    return found


def follow(block, net, ends, label, problems):
    elements = []
    names = set()
    while True:
        loads = scan_loads(net, ends)
        if len(loads) != 1:
            problems.append(f"{label}: {len(loads)} scan loads after "
                            f"{plain(elements[-1][1].getName()) if elements else 'the scan input'}")
            return elements, None
        kind, item = loads[0]
        if kind in ("end", "port"):
            return elements, item
        if item.getName() in names:
            problems.append(f"{label}: loops at {plain(item.getName())}")
            return elements, None
        names.add(item.getName())
        elements.append((kind, item))
        net = item.findITerm("Q").getNet()
        if net is None:
            problems.append(f"{label}: {plain(item.getName())}/Q drives nothing")
            return elements, None


def synchronizer(inst):
    return "_sync." in plain(inst.getName())


def flops(block):
    return {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdfrbp")}


problems = []
framer_problems = []
start = framer.findBTerm("scan_in")
chain, end = follow(framer, start.getNet(), set(), "link_framer chain", framer_problems) \
    if start and start.getNet() else ([], None)
if end is None or getattr(end, "getName", lambda: "")() != "scan_out":
    framer_problems.append("link_framer chain does not reach scan_out")
in_chain = [item.getName() for kind, item in chain if kind == "flop"]
if sorted(in_chain) != sorted(flops(framer)):
    framer_problems.append(f"link_framer chain holds {len(in_chain)} of {len(flops(framer))} scan flops")
if chain and synchronizer(chain[-1][1]):
    framer_problems.append(f"link_framer chain ends on synchronizer stage {plain(chain[-1][1].getName())}")
problems += framer_problems

framer_by_link = {int(re.search(r"g_link\[(\d+)\]", plain(inst.getName())).group(1)): inst for inst in framers}
total = len(flops(top))
seen = []
segments = 0
for n in range(16):
    label = f"chain {n}"
    bterm = top.findBTerm(f"ttc_data[{n}]")
    pads = [iterm.getInst() for iterm in bterm.getNet().getITerms() if iterm.getInst().getMaster().isPad()] \
        if bterm else []
    if not pads or n not in framer_by_link:
        problems.append(f"{label}: no ttc_data[{n}] pad or framer {n}")
        continue
    # ttc_data[n] to framer n's scan_in as synthesized, with no top register between them
    head = scan_loads(pads[0].findITerm("p2c").getNet(), {("link_framer", "scan_in")})
    if len(head) != 1 or head[0][0] != "end" or head[0][1].getInst().getName() != framer_by_link[n].getName():
        problems.append(f"{label}: ttc_data[{n}] has {len(head)} scan loads, not framer {n}'s scan_in alone")
        continue

    # the test multiplexer in front of the link_data[n] pad, found back from the pad through buffers
    mux = None
    out_pads = [iterm.getInst() for iterm in top.findBTerm(f"link_data[{n}]").getNet().getITerms()
                if iterm.getInst().getMaster().isPad()]
    driver = out_pads[0].findITerm("c2p").getNet().getFirstOutput() if out_pads else None
    while driver is not None and is_buffer(driver.getInst()):
        driver = driver.getInst().findITerm("A").getNet().getFirstOutput()
    if driver is not None and driver.getInst().getMaster().getName().startswith("sg13g2_mux2"):
        mux = driver.getInst()
    if mux is None:
        problems.append(f"{label}: no test multiplexer in front of the link_data[{n}] pad")
        continue

    # framer n's scan_out through the top segment to that multiplexer's scan input
    net = framer_by_link[n].findITerm("scan_out").getNet()
    if net is None:
        problems.append(f"{label}: framer {n} scan_out drives nothing")
        continue
    segment, end = follow(top, net, {(mux.getName(), "A1")}, label, problems)
    if end is None:
        continue
    if getattr(end, "getInst", None) is None:
        problems.append(f"{label} leaves on a port, not through a test multiplexer")
        continue
    segments += 1
    registers = [item.getName() for kind, item in segment if kind == "flop"]
    seen += registers
    if len(registers) not in (total // 16, -(-total // 16)):
        problems.append(f"{label} holds {len(registers)} of {total} top scan flops")
    last = [item for kind, item in segment if kind == "flop"][-1:]
    if last and synchronizer(last[0]):
        problems.append(f"{label} ends on synchronizer stage {plain(last[0].getName())}")
    for (kind, item), (next_kind, next_item) in zip(segment, segment[1:]):
        if kind == "flop" and next_kind == "latch" and "_sync.first_stage" in plain(item.getName()):
            problems.append(f"{label}: synchronizer stage {plain(item.getName())} feeds lockup latch "
                            f"{plain(next_item.getName())}")
    outputs = scan_loads(mux.findITerm("X").getNet(), {("sg13g2_IOPadOut30mA", "c2p")})
    pad_ports = [bterm.getName() for kind, iterm in outputs if kind == "end"
                 for bterm in iterm.getInst().findITerm("pad").getNet().getBTerms()]
    if pad_ports != [f"link_data[{n}]"]:
        problems.append(f"{label} leaves on {pad_ports or 'no pad'}, not link_data[{n}]")
duplicates = len(seen) - len(set(seen))
if duplicates or sorted(set(seen)) != sorted(flops(top)):
    problems.append(f"top segments hold {len(set(seen))} of {total} scan flops, {duplicates} twice")
print(f"scan chains: {len(framers)} framer chains, each followed by one of {segments} top segments, framer chain "
      f"{len([kind for kind, item in chain if kind == 'flop'])} flops")
check("scan chains from ttc_data[n] through framer n and a top segment to link_data[n]", problems)

sys.exit(f"{len(failures)} floorplan checks failed" if failures else 0)
