import os
import re

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["BUILD"] + "/3_1_gplace.odb")
block = design.getBlock()
db = tech.getDB()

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


def serpentine(insts, band):
    rows = {}
    for inst in insts:
        rows.setdefault(centre(inst)[1] // band, []).append(inst)
    ordered = []
    for index, key in enumerate(sorted(rows)):
        ordered += sorted(rows[key], key=lambda inst: centre(inst)[0], reverse=bool(index % 2))
    return ordered


# equal lengths; the fabric flops open the last chain
length = -(-len(flops) // chains)
core_sorted = sorted(core_flops, key=lambda inst: centre(inst)[0])
band = 5 * block.getDbUnitsPerMicron()
sizes = [length] * (chains - 1) + [len(core_flops) - length * (chains - 1)]
if sizes[-1] < 1:
    raise SystemExit("scan: too few flops for the chains")


def clock_net(inst):
    net = inst.findITerm("CLK").getNet()
    return net.getName() if net is not None else ""


def by_clock(insts):
    # Flops of one clock net follow each other, so that after the clock tree
    # a shift path crosses from one gated branch to another only where the
    # chain leaves a net. Nets are taken in the order of their centres.
    nets = {}
    for inst in insts:
        nets.setdefault(clock_net(inst), []).append(inst)
    def net_centre(members):
        points = [centre(inst) for inst in members]
        return (sum(p[1] for p in points) // len(points) // (4 * band), sum(p[0] for p in points) // len(points))
    ordered = []
    for name in sorted(nets, key=lambda name: net_centre(nets[name])):
        ordered += serpentine(nets[name], band)
    return ordered


groups = []
start = 0
for size in sizes:
    groups.append(by_clock(core_sorted[start:start + size]))
    start += size

# never end a chain on a synchroniser's first stage
for group in groups:
    if first_stage.search(group[-1].getName()):
        for index in range(len(group) - 2, -1, -1):
            if not first_stage.search(group[index].getName()):
                group[index], group[-1] = group[-1], group[index]
                break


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
for index, group in enumerate(groups):
    previous = port_net(f"scan_in[{index}]")
    if index == chains - 1 and fabric_flops:
        fabric_order = by_clock(fabric_flops)
        for inst in fabric_order:
            inst.findITerm("SI").connect(previous)
            previous = qn_net(inst)

        # lockup latch, transparent while hclk is low
        latch = odb.dbInst_create(block, lockup_master, "scan_lockup_11")
        latch.findITerm("D").connect(previous)
        latch.findITerm("CLK").connect(fabric_order[-1].findITerm("CLK").getNet())
        x, y = centre(fabric_order[-1])
        latch.setLocation(x, y)
        latch.setPlacementStatus("PLACED")
        previous = odb.dbNet_create(block, "scan_lockup_11_q")
        latch.findITerm("Q").connect(previous)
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

# The scan enable tree of the scan replacement is built again by location, in
# three levels.
def spread(net, sinks, bin_um, master, prefix):
    size = int(bin_um * block.getDbUnitsPerMicron())
    bins = {}
    for iterm in sinks:
        x, y = centre(iterm.getInst())
        bins.setdefault((x // size, y // size), []).append(iterm)
    buffers = []
    for index, key in enumerate(sorted(bins)):
        members = bins[key]
        # a net named like its driver breaks netlist readers, so the net gets its own suffix
        buffer = odb.dbInst_create(block, master, f"{prefix}_{index}")
        leaf = odb.dbNet_create(block, f"{prefix}_{index}_net")
        buffer.findITerm("Y").connect(leaf)
        for iterm in members:
            iterm.disconnect()
            iterm.connect(leaf)
        buffer.findITerm("A").connect(net)
        points = [centre(iterm.getInst()) for iterm in members]
        buffer.setLocation(sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
        buffer.setPlacementStatus("PLACED")
        buffers.append(buffer.findITerm("A"))
    return buffers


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
leaves = spread(enable, sinks, float(os.environ["SCAN_ENABLE_LEAF_UM"]), db.findMaster(os.environ["SCAN_ENABLE_LEAF"]),
                "scan_en_leaf")
branches = spread(enable, leaves, float(os.environ["SCAN_ENABLE_BRANCH_UM"]), db.findMaster(os.environ["SCAN_ENABLE_BRANCH"]),
                  "scan_en_branch")
root = spread(enable, branches, 1e6, db.findMaster(os.environ["SCAN_ENABLE_ROOT"]), "scan_en_root")
print(f"scan enable: {len(sinks)} sinks, {len(leaves)} leaf, {len(branches)} branch and {len(root)} root buffers")

lengths = [len(group) for group in groups]
lengths[-1] += len(fabric_flops)
print(f"scan: {chains} chains, lengths {min(lengths)} to {max(lengths)}, "
      f"{len(fabric_flops)} hclk flops at the head of chain {chains - 1}")
design.writeDb(os.environ["BUILD"] + "/3_2_scan_stitch.odb")
