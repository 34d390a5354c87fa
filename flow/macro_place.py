import os
import re

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["BUILD"] + "/2_2_scan.odb")
block = design.getBlock()
micron = block.getDbUnitsPerMicron()


def um(value):
    return int(round(value * micron))


def find_macro(master, instance):
    pattern = re.compile(r"(^|\.)" + instance + r"\.")
    found = [inst for inst in block.getInsts()
             if inst.getMaster().getName() == master and pattern.search(inst.getName())]
    if len(found) != 1:
        raise SystemExit(f"macro {instance} ({master}): found {len(found)}")
    return found[0]


def place(inst, x, y, orientation):
    design.evalTclString(
        f"place_macro -macro_name {{{inst.getName()}}} -location {{{x / micron} {y / micron}}} -orientation {orientation}")
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    print(f"  {inst.getName():<32} {orientation:<3} ({box.xMin() / micron:.3f}, {box.yMin() / micron:.3f})"
          f" to ({box.xMax() / micron:.3f}, {box.yMax() / micron:.3f})")


core = block.getCoreArea()
halo = um(float(os.environ["MACRO_HALO"]))
channel = um(float(os.environ["CHANNEL_WIDTH"]))
east_gap = um(float(os.environ["CODED_EAST_GAP"]))

info_lo = find_macro("fakeram7_64x256", "u_info_lo")
info_hi = find_macro("fakeram7_64x256", "u_info_hi")
coded = [find_macro("fakeram_256x128", f"u_coded_{index}") for index in range(3)]
cbr_hist = find_macro("fakeram7_256x32", "u_cbr_hist")
cr_hist = find_macro("fakeram_256x64", "u_cr_hist")
limit_table = find_macro("fakeram7_128x64", "u_limit_table")

print("macros")

stack_gap = um(float(os.environ["MACRO_STACK_GAP"]))

# information buffer at the north-west corner, mirrored so that its pins face east
top = core.yMax()
for inst in (info_lo, info_hi):
    height = inst.getMaster().getHeight()
    place(inst, core.xMin(), top - height, "MY")
    top -= height + stack_gap

# history and limit table stacked at the north-east corner, pins facing west
top = core.yMax()
stack_west = core.xMax()
for inst in (cbr_hist, cr_hist, limit_table):
    master = inst.getMaster()
    place(inst, core.xMax() - master.getWidth(), top - master.getHeight(), "R0")
    top -= master.getHeight() + stack_gap
    stack_west = min(stack_west, core.xMax() - master.getWidth())

# coded buffer west of the stack, pins facing west into channels
x = stack_west - east_gap
for inst in reversed(coded):
    master = inst.getMaster()
    x -= master.getWidth()
    place(inst, x, core.yMax() - master.getHeight(), "R0")
    x -= channel

# keep-outs around every macro, and the coded buffer's channels kept for its pins' wiring
macros = [info_lo, info_hi, *coded, cbr_hist, cr_hist, limit_table]
for inst in macros:
    box = inst.getBBox()
    odb.dbBlockage_create(block, max(core.xMin(), box.xMin() - halo), max(core.yMin(), box.yMin() - halo),
                          min(core.xMax(), box.xMax() + halo), min(core.yMax(), box.yMax() + halo))
channels = []
for west, east in zip(coded, coded[1:]):
    west_box, east_box = west.getBBox(), east.getBBox()
    channels.append((west_box.xMax(), east_box.yMin(), east_box.xMin(), core.yMax()))
    odb.dbBlockage_create(block, *channels[-1])

# no rows in the channels, so that no cell or tap lands there
for x0, y0, x1, y1 in channels:
    for row in list(block.getRows()):
        box = row.getBBox()
        if box.yMax() <= y0 or box.yMin() >= y1 or box.xMax() <= x0 or box.xMin() >= x1:
            continue
        site = row.getSite()
        width = site.getWidth()
        name, orient, direction = row.getName(), row.getOrient(), row.getDirection()
        left = (x0 - box.xMin()) // width
        right_x = box.xMin() + -(-(x1 - box.xMin()) // width) * width
        right = (box.xMax() - right_x) // width
        odb.dbRow_destroy(row)
        if left > 0:
            odb.dbRow_create(block, name + "_w", site, box.xMin(), box.yMin(), orient, direction, left, width)
        if right > 0:
            odb.dbRow_create(block, name + "_e", site, right_x, box.yMin(), orient, direction, right, width)
print(f"keep-outs of {halo / micron} um around {len(macros)} macros, {len(coded) - 1} channels blocked")

design.writeDb(os.environ["BUILD"] + "/2_3_macros.odb")
