import sys

import odb

# the core_clk port pin moved 500 um north, off its bond pad and into the core
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
shift = 500 * block.getDbUnitsPerMicron()
pin = block.findBTerm("core_clk").getBPins()[0]
box = pin.getBoxes()[0]
layer = box.getTechLayer()
corners = (box.xMin(), box.yMin() + shift, box.xMax(), box.yMax() + shift)
odb.dbBox_destroy(box)
odb.dbBox_create(pin, layer, *corners)
print(f"core_clk pin on {layer.getName()} moved to {corners}")
odb.write_db(db, sys.argv[2])
