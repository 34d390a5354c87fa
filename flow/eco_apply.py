# Applies the repair stage's threshold swaps (objects/5_3_eco_swaps.txt) to
# the routed database and writes 5_3_eco.odb. It runs in a database of its
# own, which no router watches (in run F7's first repair the global router
# took the wires off every net of a swapped cell, and 210 nets were open at
# sign-off). Every routed net must keep its wire.
import os
import sys

import odb

build = os.environ["BUILD"]
db = odb.dbDatabase.create()
odb.read_db(db, f"{build}/{os.environ['ECO_SOURCE']}.odb")
for lef in os.environ["ECO_LEFS"].split():
    odb.read_lef(db, lef)
block = db.getChip().getBlock()


def wires():
    return {net.getName(): net.getWire().getLength() for net in block.getNets() if net.getWire() is not None}


before = wires()
count = 0
with open(f"{build}/objects/5_3_eco_swaps.txt") as swaps:
    for line in swaps:
        name, master_name = line.split()
        inst = block.findInst(name)
        master = db.findMaster(master_name)
        if inst is None or master is None:
            sys.exit(f"eco: FAIL no instance {name} or master {master_name}")
        if not inst.swapMaster(master):
            sys.exit(f"eco: FAIL {name} does not take {master_name}")
        count += 1
after = wires()
changed = sorted(name for name in before if after.get(name) != before[name])
if changed or len(after) != len(before):
    sys.exit(f"eco: FAIL {len(changed)} routed nets lost or changed their wires: {' '.join(changed[:5])}")
print(f"eco: {count} swaps applied, {len(after)} routed nets keep their wires")
odb.write_db(db, f"{build}/5_3_eco.odb")
