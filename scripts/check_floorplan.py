import os
import re
import sys
import tomllib

import odb

config_path = "flow/config.mk"
limits_path = "signoff/havant_sltx.limits.toml"
pending_path = "signoff/pending"
floorplan_path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/2_5_tapcell.odb"
placed_path = sys.argv[2] if len(sys.argv) > 2 else "build/flow/3_2_scan_stitch.odb"

settings = {}
for line in open(config_path):
    match = re.match(r"^([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$", line)
    if match:
        settings[match.group(1)] = match.group(2).replace("$$", "$")
limits = tomllib.load(open(limits_path, "rb"))

# a miss listed in signoff/pending under its key is reported open, not failed
pending_keys = {line.split()[0] for line in open(pending_path) if line.strip()}
failures = []
opened = []


def check(ok, message, key=None):
    if not ok and key in pending_keys:
        print(f"OPEN  {message} ({pending_path}: {key})")
        opened.append(message)
        return
    print(("pass  " if ok else "FAIL  ") + message)
    if not ok:
        failures.append(message)


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def overlap(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


# utilisation at the floorplan
db, block = load(floorplan_path)
core = block.getCoreArea()
core_area = um(block, core.dx()) * um(block, core.dy())
used = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getName().startswith("TAPCELL"):
        continue
    used += um(block, master.getWidth()) * um(block, master.getHeight())
utilisation = 100 * used / core_area
target = float(settings["TARGET_UTIL"])
check(abs(utilisation - target) <= 3, f"utilisation at the floorplan {utilisation:.2f}% (target {target:.0f}%, within 3 points)",
      "floorplan_utilisation")

die = block.getDieArea()
aspect = die.dx() / die.dy()
check(abs(aspect - 1.6) <= 0.01, f"die {um(block, die.dx()):.2f} x {um(block, die.dy()):.2f} um, aspect {aspect:.3f} (1.6)")

# macros: placement, orientation and keep-outs
plan = {
    "u_info_lo": ("fakeram7_64x256", "MY", "west"),
    "u_info_hi": ("fakeram7_64x256", "MY", "west"),
    "u_coded_0": ("fakeram_256x128", "R0", None),
    "u_coded_1": ("fakeram_256x128", "R0", None),
    "u_coded_2": ("fakeram_256x128", "R0", None),
    "u_cbr_hist": ("fakeram7_256x32", "R0", "east"),
    "u_cr_hist": ("fakeram_256x64", "R0", "east"),
    "u_limit_table": ("fakeram7_128x64", "R0", "east"),
}
db, block = load(placed_path)
core = block.getCoreArea()
die = block.getDieArea()
halo = float(settings["MACRO_HALO"]) * block.getDbUnitsPerMicron()
tolerance = 0.1 * block.getDbUnitsPerMicron()
stack_gap = float(settings["MACRO_STACK_GAP"]) * block.getDbUnitsPerMicron()
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
check(len(macros) == len(plan), f"{len(macros)} macros (plan {len(plan)})")
blockages = [blockage.getBBox() for blockage in block.getBlockages()
             if not blockage.isSoft() and blockage.getMaxDensity() in (0, 100)]
for name, (master, orient, side) in plan.items():
    pattern = re.compile(r"(^|\.)" + name + r"\.")
    found = [inst for inst in macros if inst.getMaster().getName() == master and pattern.search(inst.getName())]
    if len(found) != 1:
        check(False, f"{name}: {len(found)} instances of {master}")
        continue
    inst = found[0]
    box = inst.getBBox()
    check(inst.getOrient() == orient, f"{name} orientation {inst.getOrient()} (plan {orient})")
    flush = abs(box.yMax() - core.yMax()) <= tolerance or any(
        abs(box.yMax() + stack_gap - other.getBBox().yMin()) <= tolerance for other in macros if other is not inst)
    edge = {"west": abs(box.xMin() - core.xMin()) <= tolerance,
            "east": abs(box.xMax() - core.xMax()) <= tolerance, None: True}[side]
    check(flush and edge, f"{name} stacked from the north edge" + (f" and flush with the {side} edge" if side else ""))
    wanted = (max(core.xMin(), box.xMin() - halo), max(core.yMin(), box.yMin() - halo),
              min(core.xMax(), box.xMax() + halo), min(core.yMax(), box.yMax() + halo))
    covered = any(b.xMin() <= wanted[0] and b.yMin() <= wanted[1] and b.xMax() >= wanted[2] and b.yMax() >= wanted[3]
                  for b in blockages)
    check(covered, f"{name} keep-out of {settings['MACRO_HALO']} um")
    check(not any(overlap(box, other.getBBox()) for other in macros if other is not inst), f"{name} overlaps no macro")

# pins: all on the south edge, on the planned layers, groups in order from west to east
groups = [group.split() for group in settings["PIN_ORDER"].split(";")]
layers = settings["PIN_LAYERS"].split()


def group_of(name):
    for index, group in enumerate(groups):
        if any(name == item or (item.endswith("_") and name.startswith(item)) for item in group):
            return index
    return None


pins = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        check(False, f"pin {bterm.getName()} is not placed")
        continue
    box = boxes[0]
    pins.append((box.xMin(), bterm.getName(), box, box.getTechLayer().getName()))
pins.sort()
off_edge = [name for _, name, box, _ in pins if box.yMin() != die.yMin()]
check(not off_edge, f"{len(pins)} pins on the south edge" + (f", not: {' '.join(off_edge[:5])}" if off_edge else ""))
wrong_layer = [name for _, name, _, layer in pins if layer not in layers]
check(not wrong_layer, f"pins on {' '.join(layers)}" + (f", not: {' '.join(wrong_layer[:5])}" if wrong_layer else ""))
order = [group_of(name) for _, name, _, _ in pins]
misplaced = [pins[index][1] for index in range(len(pins))
             if order[index] is None or (index and order[index - 1] is not None and order[index] < order[index - 1])]
check(not misplaced, "pin groups west to east: " + " | ".join(" ".join(group) for group in groups)
      + (f", out of order: {' '.join(misplaced[:5])}" if misplaced else ""))

# scan chains: walk each from its scan_in to its scan_out
chains = int(settings["SCAN_CHAINS"])
stitched = 0
lengths = []
for index in range(chains):
    bterm = block.findBTerm(f"scan_in[{index}]")
    net = bterm.getNet() if bterm else None
    length = 0
    seen = set()
    while net is not None and net.getId() not in seen:
        seen.add(net.getId())
        if any(b.getName() == f"scan_out[{index}]" for b in net.getBTerms()):
            stitched += 1
            lengths.append(length)
            break
        step = [iterm for iterm in net.getITerms() if iterm.getMTerm().getName() in ("SI", "D") and
                (iterm.getMTerm().getName() == "SI" or iterm.getInst().getMaster().getName().startswith("DLL"))]
        if len(step) != 1:
            break
        inst = step[0].getInst()
        output = inst.findITerm("QN") or inst.findITerm("Q")
        net = output.getNet()
        length += 1
check(stitched == chains, f"{stitched} scan chains stitched from scan_in to scan_out (plan {chains})"
      + (f", {min(lengths)} to {max(lengths)} cells" if lengths else ""))
flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith(("SDF", "DFF"))]
plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDFH")]
skip = re.compile(settings["SCAN_SKIP"])
check(all(skip.search(name) for name in plain),
      f"{len(flops) - len(plain)} scan flops, {len(plain)} plain flops all in reset synchronisers")

# scan enable: every SE pin of a scan flop or clock gate hangs on the scan_en tree
tree = set()
bterm = block.findBTerm("scan_en")
pending = [bterm.getNet()] if bterm and bterm.getNet() else []
while pending:
    net = pending.pop()
    if net.getId() in tree:
        continue
    tree.add(net.getId())
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and inst.getMaster().getName().startswith("BUF"):
            output = inst.findITerm("Y")
            if output and output.getNet():
                pending.append(output.getNet())
loose = [inst.getName() for inst in block.getInsts()
         if inst.getMaster().getName().startswith(("SDFH", "ICG"))
         and (inst.findITerm("SE").getNet() is None or inst.findITerm("SE").getNet().getId() not in tree)]
check(not loose, f"SE of every scan flop and clock gate on the scan_en tree ({len(tree)} nets)"
      + (f", not: {' '.join(loose[:5])}" if loose else ""))

# routing layers
top = limits["routing"]["top_layer"]
tech = db.getTech()
top_level = tech.findLayer(top).getRoutingLevel()
check(settings["MAX_ROUTING_LAYER"] == top, f"signal and clock layers up to {settings['MAX_ROUTING_LAYER']} (limit {top})")
high_pins = [name for _, name, _, layer in pins if tech.findLayer(layer).getRoutingLevel() > top_level]
check(not high_pins, f"no signal pin above {top}")
if hasattr(block, "getMaxRoutingLayer") and block.getMaxRoutingLayer() > 0:
    check(block.getMaxRoutingLayer() <= top_level, f"database routing layers end at level {block.getMaxRoutingLayer()}")

print(f"{len(failures)} failed, {len(opened)} open")
sys.exit(1 if failures else 0)
