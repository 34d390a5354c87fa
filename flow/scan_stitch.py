import math
import os
import re

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["BUILD"] + "/3_1_gplace.odb")
block = design.getBlock()
db = tech.getDB()
micron = block.getDbUnitsPerMicron()

# clock domains from the timer
design.evalTclString("source flow/read_libs.tcl")
design.evalTclString(f"read_sdc {os.environ['SDC_FUNC']}")
fabric = set(design.evalTclString(
    "join [lmap cell [all_registers -clock hclk -cells] {get_full_name $cell}] \\n").split("\n"))

chains = int(os.environ["SCAN_CHAINS"])
first_stage = re.compile(os.environ["SYNC_FIRST_STAGE"])
flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
fabric_flops = [inst for inst in flops if inst.getName().replace("\\", "") in fabric]
core_flops = [inst for inst in flops if inst.getName().replace("\\", "") not in fabric]


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def passes(inst):
    name = inst.getMaster().getName()
    return name.startswith(("BUF", "INV", "HB")) and len([i for i in inst.getITerms() if i.isInputSignal()]) == 1


def loads(net, seen=None):
    # inputs that the net reaches through buffers and inverters
    seen = seen if seen is not None else set()
    if net is None or net.getId() in seen:
        return []
    seen.add(net.getId())
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if passes(inst):
            output = next(i for i in inst.getITerms() if i.isOutputSignal())
            found += loads(output.getNet(), seen)
        else:
            found.append(iterm)
    return found


# synchroniser pairs: the first stage is always followed by its second stage
second = {}
for inst in flops:
    if not first_stage.search(inst.getName()):
        continue
    targets = {iterm.getInst().getName() for iterm in loads(inst.findITerm("QN").getNet())
               if iterm.getMTerm().getName() == "D"}
    if len(targets) != 1:
        raise SystemExit(f"scan: {inst.getName()} feeds the D pins of {len(targets)} flops, not one second stage")
    follower = block.findInst(targets.pop())
    if follower is None or not follower.getMaster().getName().startswith("SDFH"):
        raise SystemExit(f"scan: the second stage of {inst.getName()} is not a scan flop")
    second[inst.getName()] = follower
followers = {inst.getName() for inst in second.values()}
if followers & set(second):
    raise SystemExit("scan: a second stage is also a first stage")
print(f"scan: {len(second)} synchronisers, each first stage followed by its second")


# A flop's clock branch is the net of the clock gate that drives it, or of the
# clock port. Branches are walked down the gate tree, so that a chain leaves a
# branch for its parent or a sibling, and each is laid out in strips.
def branch(inst):
    return inst.findITerm("CLK").getNet()


def parent(net):
    gate = driver(net)
    if gate is None or not gate.getMaster().getName().startswith("ICG"):
        return None
    return branch(gate)


band = 5 * micron


def strips(units, start):
    rows = {}
    for unit in units:
        rows.setdefault(centre(unit[0])[1] // band, []).append(unit)
    keys = sorted(rows)
    best = None
    for upward in (True, False):
        for eastward in (True, False):
            ordered = []
            for index, key in enumerate(keys if upward else keys[::-1]):
                ordered += sorted(rows[key], key=lambda unit: centre(unit[0])[0], reverse=(index % 2 == 0) != eastward)
            cost = distance(start, centre(ordered[0][0]))
            if best is None or cost < best[0]:
                best = (cost, ordered)
    return best[1]


def order(insts, start):
    names = {inst.getName() for inst in insts}
    members = {}
    nets = {}
    for inst in insts:
        if inst.getName() in followers:
            continue
        if inst.getName() in second and second[inst.getName()].getName() not in names:
            raise SystemExit(f"scan: {inst.getName()} and its second stage are in different clock domains")
        unit = [inst] + ([second[inst.getName()]] if inst.getName() in second else [])
        net = branch(inst)
        nets[net.getId()] = net
        members.setdefault(net.getId(), []).append(unit)
    roots = []
    children = {}
    for net in list(nets.values()):
        while True:
            up = parent(net)
            if up is None:
                if net.getId() not in roots:
                    roots.append(net.getId())
                break
            siblings = children.setdefault(up.getId(), [])
            if net.getId() not in siblings:
                siblings.append(net.getId())
            net = up

    def points(net_id):
        own = [centre(unit[0]) for unit in members.get(net_id, [])]
        for child in children.get(net_id, []):
            own += points(child)
        return own

    def walk(net_id, position):
        ordered = strips(members[net_id], position) if members.get(net_id) else []
        if ordered:
            position = centre(ordered[-1][-1])
        pending = list(children.get(net_id, []))
        middles = {}
        for child in pending:
            spots = points(child)
            middles[child] = (sum(p[0] for p in spots) // len(spots), sum(p[1] for p in spots) // len(spots))
        while pending:
            child = min(pending, key=lambda child: distance(position, middles[child]))
            pending.remove(child)
            more = walk(child, position)
            if more:
                ordered += more
                position = centre(more[-1][-1])
        return ordered

    ordered = []
    for root in roots:
        ordered += walk(root, start)
    return [inst for unit in ordered for inst in unit]


def pin_centre(name):
    box = block.findBTerm(name).getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


fabric_order = order(fabric_flops, pin_centre(f"scan_in[{chains - 1}]"))
core_order = order(core_flops, pin_centre("scan_in[0]"))

# Equal lengths, the hclk flops at the head of the last chain. A cut that
# would part a synchroniser's stages moves one flop on.
length = math.ceil(len(flops) / chains)
if len(core_flops) <= length * (chains - 1):
    raise SystemExit("scan: too few flops for the chains")
groups = []
start = 0
for index in range(chains - 1):
    end = start + length
    if first_stage.search(core_order[end - 1].getName()):
        end += 1
    groups.append(core_order[start:end])
    start = end
groups.append(core_order[start:])


def qn_net(inst):
    iterm = inst.findITerm("QN")
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, inst.getName() + "_scan_q")
        iterm.connect(net)
    return net


def port_net(name):
    bterm = block.findBTerm(name)
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        bterm.connect(net)
    return net


lockup_master = db.findMaster(os.environ["LOCKUP_LATCH"])
lockups = 0
for index, group in enumerate(groups):
    previous = port_net(f"scan_in[{index}]")
    if index == chains - 1 and fabric_order:
        for inst in fabric_order:
            inst.findITerm("SI").connect(previous)
            previous = qn_net(inst)

        # lockup latch, transparent while hclk is low
        latch = odb.dbInst_create(block, lockup_master, f"scan_lockup_{index}")
        latch.findITerm("D").connect(previous)
        latch.findITerm("CLK").connect(fabric_order[-1].findITerm("CLK").getNet())
        x, y = centre(fabric_order[-1])
        latch.setLocation(x, y)
        latch.setPlacementStatus("PLACED")
        previous = odb.dbNet_create(block, f"scan_lockup_{index}_q")
        latch.findITerm("Q").connect(previous)
        lockups += 1
    for inst in group:
        inst.findITerm("SI").connect(previous)
        previous = qn_net(inst)

    # the chain's last QN drives scan_out in place of its tie
    out = block.findBTerm(f"scan_out[{index}]")
    if out.getNet() is not None:
        out.disconnect()
    out.connect(previous)

for inst in list(block.getInsts()):
    if not inst.getMaster().getName().startswith("TIE"):
        continue
    nets = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
    if nets and len(list(nets[0].getITerms())) == 1 and not list(nets[0].getBTerms()):
        odb.dbInst_destroy(inst)
        odb.dbNet_destroy(nets[0])

lengths = [len(group) for group in groups]
lengths[-1] += len(fabric_order)
print(f"scan: {chains} chains, lengths {min(lengths)} to {max(lengths)}, "
      f"{len(fabric_order)} hclk flops at the head of chain {chains - 1}, {lockups} lockup latch")


# Scan enable tree, built again by location. Sinks are split in halves across
# the longer side until a leaf drives few enough pins, and each level above
# is split the same way.
def halves(items, limit):
    if len(items) <= limit:
        return [items]
    points = [centre(item.getInst()) for item in items]
    width = max(p[0] for p in points) - min(p[0] for p in points)
    height = max(p[1] for p in points) - min(p[1] for p in points)
    axis = 0 if width >= height else 1
    items = sorted(items, key=lambda item: centre(item.getInst())[axis])
    middle = len(items) // 2
    return halves(items[:middle], limit) + halves(items[middle:], limit)


def drive(net, sinks, master, name, location=None):
    buffer = odb.dbInst_create(block, master, name)
    # a net named like its driver breaks netlist readers, so the net gets its own suffix
    output = odb.dbNet_create(block, name + "_net")
    buffer.findITerm("Y").connect(output)
    for iterm in sinks:
        iterm.disconnect()
        iterm.connect(output)
    buffer.findITerm("A").connect(net)
    if location is None:
        points = [centre(iterm.getInst()) for iterm in sinks]
        location = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
    buffer.setLocation(*location)
    buffer.setPlacementStatus("PLACED")
    return buffer.findITerm("A")


enable = block.findBTerm("scan_en").getNet()
for inst in list(block.getInsts()):
    if inst.getName().startswith("scan_en_"):
        net = inst.findITerm("Y").getNet()
        for iterm in list(net.getITerms()):
            if iterm.getInst().getId() != inst.getId():
                iterm.disconnect()
                iterm.connect(enable)
        odb.dbInst_destroy(inst)
        odb.dbNet_destroy(net)

sinks = [iterm for iterm in enable.getITerms() if iterm.isInputSignal()]
leaf = db.findMaster(os.environ["SCAN_ENABLE_LEAF"])
level = [drive(enable, members, leaf, f"scan_en_leaf_{index}")
         for index, members in enumerate(halves(sinks, int(os.environ["SCAN_ENABLE_LEAF_PINS"])))]
counts = [len(level)]
fanout = int(os.environ["SCAN_ENABLE_BRANCH_FANOUT"])
branch_master = db.findMaster(os.environ["SCAN_ENABLE_BRANCH"])
depth = 0
while len(level) > fanout:
    depth += 1
    level = [drive(enable, members, branch_master, f"scan_en_branch_{depth}_{index}")
             for index, members in enumerate(halves(level, fanout))]
    counts.append(len(level))

# the root stands by the pin, inside the core
core = block.getCoreArea()
x, y = pin_centre("scan_en")
root_master = db.findMaster(os.environ["SCAN_ENABLE_ROOT"])
x = min(max(x, core.xMin()), core.xMax() - root_master.getWidth())
y = min(max(y, core.yMin()), core.yMax() - root_master.getHeight())
root = drive(enable, level, root_master, "scan_en_root", (x, y)).getInst()

# Wires of the upper levels cross much of the die, and their resistance alone
# would break the slew limit, so every load further than the limit from its
# driver gets repeaters spaced evenly on the way.
limit = float(os.environ["SCAN_ENABLE_WIRE_UM"]) * micron
repeaters = 0
pending = [root]
while pending:
    buffer = pending.pop()
    net = buffer.findITerm("Y").getNet()
    start = centre(buffer)
    for iterm in list(net.getITerms()):
        inst = iterm.getInst()
        if not iterm.isInputSignal():
            continue
        if inst.getName().startswith("scan_en_"):
            pending.append(inst)
        end = centre(inst)
        steps = math.ceil(distance(start, end) / limit) - 1
        for step in range(steps, 0, -1):
            fraction = step / (steps + 1)
            spot = (int(start[0] + (end[0] - start[0]) * fraction), int(start[1] + (end[1] - start[1]) * fraction))
            iterm = drive(net, [iterm], branch_master, f"scan_en_repeater_{repeaters}", spot)
            repeaters += 1
print(f"scan enable: {len(sinks)} sinks, " + ", ".join(f"{count} buffers" for count in counts)
      + f" from the leaves up, a root and {repeaters} repeaters")

design.writeDb(os.environ["BUILD"] + "/3_2_scan_stitch.odb")
