import sys

import odb

# Stand-in for RTL with a coarse gate above each unit's fine gates: every
# named unit gets one more ICG on the root clock, whose output takes the clock
# pins of the unit's gates. Its enable is the output of a free-running
# register of the unit, so the function changes and the result serves only
# to try the clock tree stage on two levels of gates.
source, target, units = sys.argv[1], sys.argv[2], sys.argv[3:]

db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()


def is_gate(inst):
    return inst.getMaster().getName().startswith("ICG")


def output_of(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm
    return None


for unit in units:
    gates = [inst for inst in block.getInsts() if is_gate(inst) and inst.getName().startswith(unit + ".")]
    if not gates:
        sys.exit(f"nest: no gate in {unit}")
    clock = gates[0].findITerm("CLK").getNet()
    test_enable = gates[0].findITerm("SE").getNet()

    # a register of the unit on the root clock, whose output the gate takes
    register = None
    for iterm in clock.getITerms():
        inst = iterm.getInst()
        if inst.getName().startswith(unit + ".") and not is_gate(inst) and output_of(inst) is not None:
            register = inst
            break
    if register is None:
        sys.exit(f"nest: no free-running register in {unit}")

    coarse = odb.dbInst_create(block, gates[0].getMaster(), f"{unit}.u_unit_gate.u_icg")
    gated = odb.dbNet_create(block, f"{unit}.unit_clk")
    gated.setSigType("CLOCK")
    coarse.findITerm("CLK").connect(clock)
    coarse.findITerm("SE").connect(test_enable)
    coarse.findITerm("ENA").connect(output_of(register).getNet())
    coarse.findITerm("GCLK").connect(gated)
    for name in ("VDD", "VSS"):
        coarse.findITerm(name).connect(block.findNet(name))
    x, y = gates[0].getLocation()
    coarse.setLocation(x, y)
    coarse.setPlacementStatus("PLACED")
    for gate in gates:
        pin = gate.findITerm("CLK")
        pin.disconnect()
        pin.connect(gated)
    print(f"nest: {unit} gate over {len(gates)} gates, enable from {register.getName()}")

odb.write_db(db, target)
