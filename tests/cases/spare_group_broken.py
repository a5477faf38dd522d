import sys

import odb

# one fault in a copy of the placed top, by name: region, tie, open, chain or clock
fault, source, target = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()


# the flow holds spare gates and their tie nets untouched, which the fault has to lift
def find(name):
    inst = block.findInst(name)
    if inst is None:
        sys.exit(f"{name} is missing")
    inst.setDoNotTouch(False)
    for iterm in inst.getITerms():
        if iterm.getNet() is not None:
            iterm.getNet().setDoNotTouch(False)
    return inst


if fault == "region":
    # the register file's group moved 400 um north, clear of every keep-out
    for inst in block.getInsts():
        if inst.getName().startswith("spare_regs_"):
            x, y = inst.getLocation()
            inst.setLocation(x, y + 400 * units)
elif fault == "tie":
    # one input of a spare gate left floating
    find("spare_decode_nand0").findITerm("A").disconnect()
elif fault == "open":
    # a spare inverter drives the group's diode
    net = odb.dbNet_create(block, "spare_capture_inv0_y")
    find("spare_capture_inv0").findITerm("Y").connect(net)
    find("spare_capture_diode0").findITerm("A").connect(net)
elif fault == "chain":
    # the ring slave's spare flop is passed by: its scan input net goes on to the next element
    flop = find("spare_ring_flop0")
    scan_in = flop.findITerm("SCD").getNet()
    out = flop.findITerm("Q").getNet()
    for iterm in list(out.getITerms()):
        if iterm.getInst().getName() != flop.getName():
            iterm.disconnect()
            iterm.connect(scan_in)
    flop.findITerm("SCD").disconnect()
    flop.findITerm("SCD").connect(out)
elif fault == "clock":
    # the register file's spare flop clocked behind the file's clock gate
    clock = find("spare_regs_flop0").findITerm("CLK")
    clock.disconnect()
    clock.connect(block.findNet("u_regs.access_clock"))
else:
    sys.exit(f"unknown fault {fault}")
odb.write_db(db, target)
