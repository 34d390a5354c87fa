import json
import sys

from openroad import Tech

tech_lef, lef, block = sys.argv[1:4]
facts = json.load(open(block))
signal_layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
problems = []

tech = Tech()
tech.readLef(tech_lef)
tech.readLef(lef)
db = tech.getDB()
micron = db.getTech().getDbUnitsPerMicron()
master = db.findMaster(facts["design"])
if master is None:
    sys.exit(f"lef: FAIL, {lef} has no macro {facts['design']}")


def um(value):
    return value / micron


def apart(a, b, gap):
    return a[2] + gap <= b[0] or b[2] + gap <= a[0] or a[3] + gap <= b[1] or b[3] + gap <= a[1]


die = facts["die"]
if master.getType() != "BLOCK":
    problems.append(f"class {master.getType()}, not BLOCK")
size = (um(master.getWidth()), um(master.getHeight()))
if abs(size[0] - (die[2] - die[0])) > 1e-3 or abs(size[1] - (die[3] - die[1])) > 1e-3:
    problems.append(f"size {size[0]} x {size[1]} um, not the die's")

# every port a pin, with its own shape
ports = {port["name"]: port for port in facts["ports"]}
pins = {}
for mterm in master.getMTerms():
    boxes = []
    for mpin in mterm.getMPins():
        for box in mpin.getGeometry():
            layer = box.getTechLayer()
            boxes.append((layer.getName() if layer else "", [um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax())]))
    pins[mterm.getName()] = (mterm, boxes)
for name in sorted(set(ports) - set(pins)):
    problems.append(f"port {name} has no pin")
for name in sorted(set(pins) - set(ports)):
    problems.append(f"pin {name} is no port of the layout")

placed = {}
for name in sorted(set(pins) & set(ports)):
    mterm, boxes = pins[name]
    port = ports[name]
    if mterm.getIoType() != port["direction"]:
        problems.append(f"pin {name} is {mterm.getIoType()}, the port {port['direction']}")
    if port["use"] in ("POWER", "GROUND"):
        if mterm.getSigType() != port["use"] or not boxes:
            problems.append(f"supply pin {name} is {mterm.getSigType()} with {len(boxes)} shapes")
        continue
    if len(boxes) != 1:
        problems.append(f"pin {name} has {len(boxes)} shapes")
        continue
    layer, box = boxes[0]
    expected = port["shapes"][0] if len(port["shapes"]) == 1 else None
    if expected is None or layer != expected[0] or any(abs(a - b) > 1e-3 for a, b in zip(box, expected[1:])):
        problems.append(f"pin {name} is {layer} {box}, the layout has {port['shapes']}")
    if abs(box[1] - die[1]) > 1e-3 or box[0] < die[0] or box[2] > die[2]:
        problems.append(f"pin {name} is not on the south edge")
    placed.setdefault(layer, []).append((name, box))

for layer, shapes in placed.items():
    shapes.sort(key=lambda item: item[1][0])
    for (first, a), (second, b) in zip(shapes, shapes[1:]):
        if not apart(a, b, 0.0):
            problems.append(f"pins {first} and {second} overlap on {layer}")

# Obstructions cover each signal layer but keep a spacing from its pins.
covered = {layer: 0.0 for layer in signal_layers}
obstructions = {}
for box in master.getObstructions():
    layer = box.getTechLayer()
    if layer is None:
        continue
    shape = [um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax())]
    obstructions.setdefault(layer.getName(), []).append(shape)
    if layer.getName() in covered:
        covered[layer.getName()] += (shape[2] - shape[0]) * (shape[3] - shape[1])
die_area = (die[2] - die[0]) * (die[3] - die[1])
for layer, area in covered.items():
    if area < 0.99 * die_area:
        problems.append(f"obstructions cover {100 * area / die_area:.1f}% of {layer}")
for layer, shapes in placed.items():
    gap = um(db.getTech().findLayer(layer).getSpacing()) - 1e-4
    for name, box in shapes:
        for shape in obstructions.get(layer, []):
            if not apart(box, shape, gap):
                problems.append(f"pin {name} is blocked on {layer} by {shape}")
                break

for problem in problems[:20]:
    print(f"lef: {problem}")
signal = sum(len(shapes) for shapes in placed.values())
if problems:
    sys.exit(f"lef: FAIL, {len(problems)} problems in {lef}")
print(f"lef: pass, {signal} signal pins on the south edge on "
      f"{', '.join(sorted(placed))}, supplies {', '.join(n for n, p in ports.items() if p['use'] in ('POWER', 'GROUND'))}, "
      f"obstructions on {', '.join(sorted(obstructions))}")
