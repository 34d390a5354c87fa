import re
import sys

import odb

settings = {}
for line in open("flow/config.mk"):
    match = re.match(r"^([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$", line)
    if match:
        settings[match.group(1)] = match.group(2).replace("$$", "$")
chains = int(settings["SCAN_CHAINS"])
first_stage = re.compile(settings["SYNC_FIRST_STAGE"])

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
failures = []


def fail(message):
    print("FAIL  " + message)
    failures.append(message)


def passes(inst):
    name = inst.getMaster().getName()
    return name.startswith(("BUF", "INV", "HB")) and len([i for i in inst.getITerms() if i.isInputSignal()]) == 1


def output(inst):
    return next((iterm for iterm in inst.getITerms() if iterm.isOutputSignal()), None)


def loads(net, seen=None):
    # inputs and ports that the net reaches through buffers and inverters
    seen = seen if seen is not None else set()
    if net is None or net.getId() in seen:
        return [], []
    seen.add(net.getId())
    pins, ports = [], [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        if passes(iterm.getInst()):
            more_pins, more_ports = loads(output(iterm.getInst()).getNet(), seen)
            pins += more_pins
            ports += more_ports
        else:
            pins.append(iterm)
    return pins, ports


def is_lockup(inst):
    return inst.getMaster().getName().startswith("DLL")


def shifts(iterm):
    name = iterm.getMTerm().getName()
    return name == "SI" or (name == "D" and is_lockup(iterm.getInst()))


# a flop's clock branch: the clock gate or port above its clock buffers
def branch(inst):
    net = inst.findITerm("CLK").getNet()
    while net is not None:
        source = next((iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if source is None or not passes(source):
            return net.getName()
        net = next(iterm for iterm in source.getITerms() if iterm.isInputSignal()).getNet()
    return ""


# walk each chain from scan_in to scan_out
members = []
def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


print(f"{'chain':>5} {'flops':>6} {'branches':>8} {'changes':>7} {'lockups':>7} {'span_um':>8}")
for index in range(chains):
    bterm = block.findBTerm(f"scan_in[{index}]")
    net = bterm.getNet() if bterm else None
    chain = []
    visited = set()
    ended = False
    while net is not None:
        pins, ports = loads(net)
        steps = [iterm for iterm in pins if shifts(iterm)]
        if f"scan_out[{index}]" in ports:
            ended = not steps
            if steps:
                fail(f"chain {index} goes on past scan_out[{index}]")
            break
        if len(steps) != 1:
            fail(f"chain {index} has {len(steps)} next cells after {chain[-1].getName() if chain else 'scan_in'}")
            break
        inst = steps[0].getInst()
        if inst.getName() in visited:
            fail(f"chain {index} loops at {inst.getName()}")
            break
        visited.add(inst.getName())
        chain.append(inst)
        net = (inst.findITerm("QN") or inst.findITerm("Q")).getNet()
    if not ended:
        fail(f"chain {index} does not reach scan_out[{index}]")
    flops = [inst for inst in chain if not is_lockup(inst)]
    branches = [branch(inst) for inst in flops]
    changes = sum(1 for a, b in zip(branches, branches[1:]) if a != b)
    points = [centre(inst) for inst in chain]
    span = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:])) / block.getDbUnitsPerMicron()
    print(f"{index:>5} {len(flops):>6} {len(set(branches)):>8} {changes:>7} {len(chain) - len(flops):>7} {span:>8.0f}")
    members.append(chain)

# A synchroniser's first stage may feed its second stage alone, by D and by
# SI, so the chain must go on from it straight into that stage.
for index, chain in enumerate(members):
    for position, inst in enumerate(chain):
        if not first_stage.search(inst.getName()):
            continue
        pins, ports = loads((inst.findITerm("QN") or inst.findITerm("Q")).getNet())
        targets = {iterm.getInst().getName() for iterm in pins}
        following = chain[position + 1] if position + 1 < len(chain) else None
        if ports or len(targets) != 1 or following is None or following.getName() not in targets:
            fail(f"chain {index}: first stage {inst.getName()} feeds " + ", ".join(sorted(targets) + ports))

on_chains = {inst.getName() for chain in members for inst in chain}
scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
missing = [inst.getName() for inst in scan_flops if inst.getName() not in on_chains]
if missing:
    fail(f"{len(missing)} scan flops on no chain, first {missing[0]}")
stages = sum(1 for inst in scan_flops if first_stage.search(inst.getName()))
print(f"{len(on_chains)} cells on {chains} chains, {stages} synchroniser first stages checked")
print(f"{len(failures)} failed")
sys.exit(1 if failures else 0)
