import sys

import odb

# a TopMetal2 strap on an ordinary core net, over the first cell that the net reaches
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
layer = db.getTech().findLayer("TopMetal2")


def ordinary(net):
    if net.getSigType() != "SIGNAL" or net.getBTerms() or len(net.getITerms()) < 2:
        return False
    return all(iterm.getInst().getMaster().getType().startswith("CORE") for iterm in net.getITerms())


net = next(net for net in sorted(block.getNets(), key=lambda net: net.getName()) if ordinary(net))
cell = net.getITerms()[0].getInst().getBBox()
margin = 20 * block.getDbUnitsPerMicron()
special = odb.dbSWire_create(net, "ROUTED")
odb.dbSBox_create(special, layer, cell.xMin() - margin, cell.yMin(), cell.xMax() + margin, cell.yMin() + layer.getWidth(), "STRIPE")
print(f"TopMetal2 strap added to {net.getName()} at {cell.xMin() - margin} {cell.yMin()}")
odb.write_db(db, sys.argv[2])
