import json
import os

from openroad import Design, Tech

out = os.environ["HANDOFF"]
tech = Tech()
design = Design(tech)
design.readDb(os.environ["BUILD"] + "/6_final.odb")
block = design.getBlock()
micron = block.getDbUnitsPerMicron()


def um(value):
    return round(value / micron, 4)


# die and ports, for the checks of the abstract
die = block.getDieArea()
ports = []
for bterm in block.getBTerms():
    shapes = []
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            shapes.append([box.getTechLayer().getName(),
                           um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax())])
    ports.append({"name": bterm.getName(), "direction": bterm.getIoType(),
                  "use": bterm.getSigType(), "shapes": shapes})
facts = {"design": block.getName(),
         "die": [um(die.xMin()), um(die.yMin()), um(die.xMax()), um(die.yMax())],
         "ports": ports}
with open(f"{out}/work/block.json", "w") as file:
    json.dump(facts, file, indent=1)

design.evalTclString(f"write_abstract_lef {out}/work/abstract_raw.lef")

# The kit has one set of extraction rules, so the slow and the fast SPEF are
# the same file under two names.
rules = os.environ["PLATFORM_DIR"] + "/rcx_patterns.rules"
design.evalTclString("define_process_corner -ext_model_index 0 X")
design.evalTclString(f"extract_parasitics -ext_model_file {rules}")
slow = f"{out}/spef/havant_sltx_ss.spef"
fast = f"{out}/spef/havant_sltx_ff.spef"
design.evalTclString(f"write_spef {slow}")
if os.path.exists(fast):
    os.remove(fast)
os.link(slow, fast)
print(f"layout: {len(ports)} ports, die {facts['die'][2]} x {facts['die'][3]} um, SPEF written")
