import json
import os

import pya

gds = os.environ["HANDOFF_GDS"]
facts = json.load(open(os.environ["HANDOFF_BLOCK"]))
die = facts["die"]

layout = pya.Layout()
layout.read(gds)
top = layout.top_cells()

# klayout ends with status 0 on SystemExit, so a failure must be an error
if len(top) != 1 or top[0].name != facts["design"]:
    raise RuntimeError(f"gds: FAIL, top cells {[cell.name for cell in top]}, not {facts['design']} alone")
box = top[0].dbbox()
if box.left < die[0] - 1e-3 or box.bottom < die[1] - 1e-3 or box.right > die[2] + 1e-3 or box.top > die[3] + 1e-3:
    raise RuntimeError(f"gds: FAIL, {box} reaches outside the die {die}")
if box.width() < 0.95 * (die[2] - die[0]) or box.height() < 0.95 * (die[3] - die[1]):
    raise RuntimeError(f"gds: FAIL, {box} covers too little of the die {die}")
print(f"gds: pass, top cell {top[0].name}, {box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells")
