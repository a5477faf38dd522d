import sys

import odb

# the register in front of chain 0's first lockup latch takes a synchronizer stage's name, as if the stitch had
# put a synchronizer stage there
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
latch = block.findInst("scan_lockup_0_0")
if latch is None:
    sys.exit("scan_lockup_0_0 is missing")
drivers = [iterm.getInst() for iterm in latch.findITerm("D").getNet().getITerms() if iterm.isOutputSignal()]
if len(drivers) != 1 or not drivers[0].getMaster().getName().startswith("sg13g2_sdfrbp"):
    sys.exit("scan_lockup_0_0 is not driven by a scan register")
drivers[0].rename("u_reset_ctrl.u_test_sync.first_stage_reg")
odb.write_db(db, sys.argv[2])
