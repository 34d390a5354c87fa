import sys

import odb

# Stand-in for RTL whose gates all take the root clock: every clock gate that
# another gate clocks is moved onto the net at the head of its chain. The
# function changes, so the result serves only to try the clock tree stage.
source, target = sys.argv[1], sys.argv[2]

db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def is_gate(inst):
    return inst is not None and inst.getMaster().getName().startswith("ICG")


moved = 0
for gate in block.getInsts():
    if not is_gate(gate):
        continue
    pin = gate.findITerm("CLK")
    net = pin.getNet()
    if not is_gate(driver(net)):
        continue
    while is_gate(driver(net)):
        net = driver(net).findITerm("CLK").getNet()
    pin.disconnect()
    pin.connect(net)
    moved += 1

odb.write_db(db, target)
print(f"flatten: {moved} gates moved onto their root clock net")
