import os
import re
import sys

import odb

source, target, fault = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

if fault == "scan_enable":
    # one scan flop takes its SE from the functional net on its D pin
    flop = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH"))
    enable = flop.findITerm("SE")
    data_net = flop.findITerm("D").getNet()
    enable.disconnect()
    enable.connect(data_net)
    print(f"{flop.getName()}/SE moved to {data_net.getName()}")
elif fault == "pin":
    # the first tb_ pin goes to the north edge
    bterm = next(b for b in block.getBTerms() if b.getName().startswith("tb_"))
    bpin = bterm.getBPins()[0]
    box = bpin.getBoxes()[0]
    layer, x_min, x_max, height = box.getTechLayer(), box.xMin(), box.xMax(), box.yMax() - box.yMin()
    die = block.getDieArea()
    odb.dbBPin_destroy(bpin)
    pin = odb.dbBPin_create(bterm)
    odb.dbBox_create(pin, layer, x_min, die.yMax() - height, x_max, die.yMax())
    pin.setPlacementStatus("PLACED")
    print(f"{bterm.getName()} moved to the north edge")
elif fault == "sync":
    # a synchroniser's second stage trades places with the flop after it
    def next_on_chain(inst):
        net = inst.findITerm("QN").getNet()
        return next((iterm.getInst() for iterm in net.getITerms() if iterm.getMTerm().getName() == "SI"), None)

    # the first synchroniser whose chain goes on for three more flops
    for first in block.getInsts():
        if not (re.search(os.environ["SYNC_FIRST_STAGE"], first.getName()) and first.getMaster().getName().startswith("SDFH")):
            continue
        second = next_on_chain(first)
        third = second and next_on_chain(second)
        fourth = third and next_on_chain(third)
        if fourth:
            break
    else:
        raise SystemExit("no synchroniser with three flops after it on its chain")
    first_net, second_net, third_net = (inst.findITerm("QN").getNet() for inst in (first, second, third))
    third.findITerm("SI").connect(first_net)
    second.findITerm("SI").connect(third_net)
    fourth.findITerm("SI").connect(second_net)
    print(f"{third.getName()} now follows {first.getName()}")
else:
    raise SystemExit(f"unknown fault {fault}")

odb.write_db(db, target)
