import json
import re
import sys

model, block, output = sys.argv[1:4]
facts = json.load(open(block))
die = facts["die"]
area = (die[2] - die[0]) * (die[3] - die[1])
text = open(model).read()

# write_timing_model gives the cells' area, without a semicolon. The top
# places the whole outline, so the model takes the die's area.
cell = re.search(r'cell \("?%s"?\) \{\n(\s*)area : [\d.]+ *;?\n' % re.escape(facts["design"]), text)
if not cell:
    sys.exit(f"{model}: no area in cell {facts['design']}")
text = text[:cell.start()] + f'cell ("{facts["design"]}") {{\n{cell.group(1)}area : {area:.3f};\n' + text[cell.end():]

with open(output, "w") as file:
    file.write(text)
print(f"{output}: area {area:.3f} um2")
