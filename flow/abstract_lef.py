import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("raw", help="write_abstract_lef output")
parser.add_argument("block", help="die and ports from flow/handoff_layout.py")
parser.add_argument("tech", help="technology LEF")
parser.add_argument("output")
parser.add_argument("--top-signal-layer", default="M7")
args = parser.parse_args()

facts = json.load(open(args.block))
die = facts["die"]
lines = open(args.raw).read().splitlines()


def fail(message):
    sys.exit(f"abstract: {message}")


# routing layers in order, with their minimum spacing
metals = []
spacing = {}
layer = None
for line in open(args.tech):
    words = line.split()
    if len(words) >= 2 and words[0] == "LAYER":
        layer = words[1]
    elif layer and words[:2] == ["TYPE", "ROUTING"] and layer not in metals:
        metals.append(layer)
    elif layer and words and words[0] == "SPACING" and layer not in spacing:
        spacing[layer] = float(words[1])
if args.top_signal_layer not in metals:
    fail(f"{args.top_signal_layer} is not a routing layer")
signal_layers = metals[:metals.index(args.top_signal_layer) + 1]

# pins and obstructions as written
start = next((n for n, line in enumerate(lines) if line.strip() == "OBS"), None)
if start is None:
    fail("the abstract has no OBS section")
end = next(n for n in range(start, len(lines)) if lines[n].strip() == "END")
pin_shapes = []
pin = None
for line in lines[:start]:
    words = line.split()
    if words[:1] == ["PIN"]:
        pin = words[1]
    elif words[:1] == ["LAYER"]:
        layer = words[1]
    elif words[:1] == ["RECT"] and pin:
        pin_shapes.append((pin, layer, [float(value) for value in words[1:5]]))
raw_obstructions = {}
for line in lines[start + 1:end]:
    words = line.split()
    if words[:1] == ["LAYER"]:
        layer = words[1]
    elif words[:1] == ["RECT"]:
        raw_obstructions.setdefault(layer, []).append([float(value) for value in words[1:5]])

header = "\n".join(lines[:start])
if not re.search(r"^\s*CLASS BLOCK ;", header, re.M):
    fail("the macro is not CLASS BLOCK")
size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", header, re.M)
if not size or abs(float(size.group(1)) - (die[2] - die[0])) > 1e-3 or abs(float(size.group(2)) - (die[3] - die[1])) > 1e-3:
    fail("SIZE differs from the die")


def rect(box):
    return "     RECT  " + " ".join(f"{value:.4f}".rstrip("0").rstrip(".") for value in box) + " ;"


# Each routing layer up to the top signal layer is blocked over the whole die,
# except for a notch round every pin on its own layer, one spacing wide, so
# that a wire can run onto the pin along its track from the die edge.
obstructions = []
for name in sorted(raw_obstructions):
    if name in metals:
        continue
    boxes = raw_obstructions[name]
    obstructions.append((name, [[min(b[0] for b in boxes), min(b[1] for b in boxes),
                                 max(b[2] for b in boxes), max(b[3] for b in boxes)]]))
for name in signal_layers:
    gap = spacing.get(name, 0.0)
    notches = sorted([box[0] - gap, box[1], box[2] + gap, box[3] + gap]
                     for pin, layer, box in pin_shapes if layer == name)
    if not notches:
        obstructions.append((name, [list(die)]))
        continue
    if any(notch[1] > die[1] + 1e-6 for notch in notches):
        fail(f"a pin on {name} does not touch the south edge")
    top = max(notch[3] for notch in notches)
    boxes = [[die[0], top, die[2], die[3]]]
    x = die[0]
    for notch in notches:
        if notch[0] > x:
            boxes.append([x, die[1], notch[0], top])
        x = max(x, notch[2])
    if x < die[2]:
        boxes.append([x, die[1], die[2], top])
    obstructions.append((name, boxes))

# Above the signal layers only the supply straps stand. Those that are not
# pins already are obstructions, shape for shape.
for name in metals[len(signal_layers):]:
    pins_here = {tuple(box) for pin, layer, box in pin_shapes if layer == name}
    boxes = [box for box in raw_obstructions.get(name, []) if tuple(box) not in pins_here]
    if boxes:
        obstructions.append((name, boxes))

body = lines[:start]
macro = next(n for n, line in enumerate(body) if line.startswith("MACRO "))
body.insert(macro + 1, "  ORIGIN 0 0 ;")
body.append("  OBS")
for name, boxes in obstructions:
    body.append(f"    LAYER {name} ;")
    body.extend(rect(box) for box in boxes)
body.extend(lines[end:])
with open(args.output, "w") as file:
    file.write("\n".join(body) + "\n")
signal_pins = len({pin for pin, layer, box in pin_shapes if layer in signal_layers})
print(f"abstract: {signal_pins} signal pins, obstructions on {', '.join(name for name, boxes in obstructions)}")
