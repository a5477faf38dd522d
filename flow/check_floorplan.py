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


def is_placed(inst):
    return inst.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "COVER")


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


# spare groups: each group of flow/spares.tsv beside its anchor, inputs on its own tie cells, outputs open,
# flops on a chain and on the ungated tree of their clock
def level_setting(block, name):
    return setting(f"{name}_TOP") if block.getName() == "glazingbar" else setting(name)


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def stem(name):
    return re.sub(r"_\d+$", "", name)


def clock_root(inst):
    net = inst.findITerm("CLK").getNet()
    while net is not None:
        driver = net.getFirstOutput()
        if driver is None:
            return net.getBTerms()[0].getName() if net.getBTerms() else None, None
        master = driver.getInst().getMaster().getName()
        if not re.match(r"sg13g2_(buf|inv|dlygate)", master):
            return plain(driver.getInst().getName()), master
        net = driver.getInst().findITerm("A").getNet()
    return None, None


chained = {"glazingbar": set(seen), "link_framer": {item.getName() for kind, item in chain if kind == "flop"}}
groups = [line.rstrip("\n").split("\t") for line in open(os.path.join(os.path.dirname(__file__), "spares.tsv"))
          if line.strip() and not line.startswith("level\t")]
placed_problems, tie_problems, open_problems, flop_problems = [], [], [], []
for block in (top, framer):
    level = block.getName()
    kinds = {}
    for item in level_setting(block, "SPARE_CELLS").split():
        kind, master, count = item.split(":")
        kinds[kind] = (master, int(count))
    reach = float(level_setting(block, "SPARE_REACH")) * block.getDbUnitsPerMicron()
    tie_limit = int(setting("SPARE_TIE_LOADS"))
    spares = {}
    cells = []
    for inst in block.getInsts():
        name = plain(inst.getName())
        match = re.match(r"spare_([a-z0-9]+)_([a-z]+)(\d+)$", name)
        if match:
            spares.setdefault(match.group(1), []).append((match.group(2), inst))
        elif is_standard_cell(inst):
            cells.append((name, inst))
    listed = [row for row in groups if row[0] == level]
    if not listed:
        placed_problems.append(f"{level}: no spare groups listed")
    for extra in sorted(set(spares) - {row[1] for row in listed}):
        placed_problems.append(f"{level}: spare cells of unlisted group {extra}")
    for _, group, pattern, part, band, clock in listed:
        label = f"{level} {group}"
        members = spares.get(group, [])
        counts = {}
        for kind, inst in members:
            counts[kind] = counts.get(kind, 0) + 1
            if kind in kinds and stem(inst.getMaster().getName()) != stem(kinds[kind][0]):
                placed_problems.append(f"{label}: {plain(inst.getName())} is {inst.getMaster().getName()}")
        wanted = {kind: count for kind, (master, count) in kinds.items()}
        if {kind: counts.get(kind, 0) for kind in wanted} != wanted:
            placed_problems.append(f"{label} holds {counts}, planned {wanted}")
        if not members:
            continue

        # present in its region: the group's centre within reach of the anchor cells' centre
        found = sorted((centre(inst) for name, inst in cells if re.search(pattern, name)), key=lambda point: point[1])
        piece, pieces = (int(value) for value in part.split("/"))
        size = len(found) // pieces
        found = found[(piece - 1) * size:piece * size if piece < pieces else len(found)]
        if not found:
            placed_problems.append(f"{label}: no cell matches {pattern}")
            continue
        anchor = (sum(x for x, y in found) / len(found), sum(y for x, y in found) / len(found))
        points = [centre(inst) for kind, inst in members]
        middle = (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))
        distance = abs(middle[0] - anchor[0]) + abs(middle[1] - anchor[1])
        if distance > reach:
            placed_problems.append(f"{label} lies {um(block, distance):.0f} um from its anchor ({pattern}, "
                                   f"part {part}), reach {um(block, reach):.0f} um")
        if band != "-":
            spans = [inst.getBBox() for inst in block.getInsts() if re.search(band, plain(inst.getName()))]
            if not spans or not min(box.yMin() for box in spans) <= middle[1] <= max(box.yMax() for box in spans):
                placed_problems.append(f"{label} at y {um(block, middle[1]):.1f} um lies outside the height of {band}")
        for kind, inst in members:
            if not is_placed(inst):
                placed_problems.append(f"{label}: {plain(inst.getName())} is not placed")

        # inputs on the group's own tie cells, within the fanout limit; outputs and diodes open
        ties = {inst.getName() for kind, inst in members if kind in ("tielo", "tiehi")}
        for kind, inst in members:
            name = plain(inst.getName())
            flop = inst.getMaster().getName().startswith("sg13g2_sdfrbp")
            for iterm in inst.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                pin = iterm.getMTerm().getName()
                net = iterm.getNet()
                if kind == "diode":
                    if net is not None:
                        open_problems.append(f"{label}: diode {name} is connected to {plain(net.getName())}")
                    continue
                if iterm.isOutputSignal():
                    if kind in ("tielo", "tiehi"):
                        loads = [load for load in net.getITerms() if not load.isOutputSignal()] if net else []
                        if not loads or len(loads) > tie_limit:
                            tie_problems.append(f"{label}: {name} drives {len(loads)} inputs")
                        strangers = [plain(load.getInst().getName()) for load in loads
                                     if not plain(load.getInst().getName()).startswith(f"spare_{group}_")]
                        if strangers or (net is not None and net.getBTerms()):
                            tie_problems.append(f"{label}: {name} also drives {strangers[:3] or 'a port'}")
                    elif not flop and net is not None and (net.getBTerms() or len(net.getITerms()) > 1):
                        open_problems.append(f"{label}: output {name}/{pin} drives {plain(net.getName())}")
                    continue
                if flop and pin in ("CLK", "SCE", "SCD"):
                    continue
                driver = net.getFirstOutput() if net is not None else None
                wanted_tie = "sg13g2_tiehi" if flop and pin == "RESET_B" else "sg13g2_tielo"
                if driver is None or driver.getInst().getName() not in ties \
                        or driver.getInst().getMaster().getName() != wanted_tie:
                    source = plain(driver.getInst().getName()) if driver else "nothing"
                    tie_problems.append(f"{label}: {name}/{pin} is driven by {source}, not a {wanted_tie} of its group")

            # flops: on a chain, clocked from the ungated tree of the group's clock
            if flop:
                if inst.getName() not in chained[level]:
                    flop_problems.append(f"{label}: spare flop {name} is not on a scan chain")
                root, master = clock_root(inst)
                expected = {"core": ("core_clk", "u_pad_core_clk"), "ttc": ("u_ttc_clock_mux.u_mux",),
                            "ring": ("u_ring_clock_mux.u_mux",)}[clock]
                if root not in expected:
                    flop_problems.append(f"{label}: spare flop {name} is clocked from {root} ({master}), "
                                         f"not the ungated {clock} tree")
print(f"spare groups: {len(groups)} listed")
check("spare groups present in their regions", placed_problems)
check("spare inputs tied to their group's tie cells", tie_problems)
check("spare outputs and diodes open", open_problems)
check("spare flops on a chain and an ungated tree", flop_problems)

sys.exit(f"{len(failures)} floorplan checks failed" if failures else 0)
