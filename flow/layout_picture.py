import os
import struct
import sys
import zlib

import odb

# Cells are coloured by the top-level unit that they belong to, so the picture
# shows where each unit was placed against the macros and the pins.
path, png = sys.argv[1], sys.argv[2]
scale = float(os.environ.get("PICTURE_SCALE", "4"))

db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()
micron = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = int(die.dx() / micron * scale) + 1
height = int(die.dy() / micron * scale) + 1
pixels = bytearray(b"\xff" * (width * height * 3))

# fixed colours, so that every picture of the flow reads with the same legend
unit_colours = {
    "u_ldpc_encoder": (0x1f, 0x77, 0xb4),
    "u_rate_matcher": (0xff, 0x7f, 0x0e),
    "u_symbol_builder": (0x2c, 0xa0, 0x2c),
    "u_tb_ingress": (0x94, 0x67, 0xbd),
    "u_tb_planner": (0x8c, 0x56, 0x4b),
    "u_congestion_limiter": (0xe3, 0x77, 0xc2),
    "u_csr": (0x17, 0xbe, 0xcf),
    "u_ahb_bridge": (0xbc, 0xbd, 0x22),
}
clock_colour = (0xd6, 0x27, 0x28)
other_colour = (0x40, 0x40, 0x40)
macro_colour = (0xa0, 0xa0, 0xa0)
outline_colour = (0x20, 0x20, 0x20)
blockage_colour = (0xff, 0xe8, 0xb0)
pin_colour = (0x00, 0x00, 0x00)
drawn = {}


def box(rect, colour, outline=False):
    x0 = max(0, int((rect.xMin() - die.xMin()) / micron * scale))
    x1 = min(width - 1, int((rect.xMax() - die.xMin()) / micron * scale))
    y0 = max(0, int((die.yMax() - rect.yMax()) / micron * scale))
    y1 = min(height - 1, int((die.yMax() - rect.yMin()) / micron * scale))
    for y in range(y0, y1 + 1):
        for x in range(x0, x1 + 1):
            if outline and y0 < y < y1 and x0 < x < x1:
                continue
            offset = 3 * (y * width + x)
            pixels[offset:offset + 3] = bytes(colour)


def clock_cell(inst):
    kinds = [iterm.getNet().getSigType() for iterm in inst.getITerms()
             if iterm.isInputSignal() and iterm.getNet() is not None]
    return bool(kinds) and all(kind == "CLOCK" for kind in kinds)


box(block.getCoreArea(), (0xf2, 0xf2, 0xf2))
for blockage in block.getBlockages():
    box(blockage.getBBox(), blockage_colour)
    drawn["placement blockages"] = blockage_colour
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or not inst.isPlaced() or master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    name = inst.getName()
    unit = name.split(".")[0]
    if unit in unit_colours:
        colour = unit_colours[unit]
    elif clock_cell(inst):
        unit, colour = "clock tree", clock_colour
    else:
        unit, colour = "other cells", other_colour
    drawn[unit] = colour
    box(inst.getBBox(), colour)
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box(inst.getBBox(), macro_colour)
        box(inst.getBBox(), outline_colour, outline=True)
        drawn["macros"] = macro_colour
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for rect in bpin.getBoxes():
            grown = odb.Rect(rect.xMin() - micron // 8, rect.yMin(), rect.xMax() + micron // 8, rect.yMax() + micron)
            box(grown, pin_colour)
            drawn["pins"] = pin_colour

# legend
glyphs = {
    "a": "..... ..... .###. ....# .#### #...# .####",
    "b": "#.... #.... ####. #...# #...# #...# ####.",
    "c": "..... ..... .#### #.... #.... #.... .####",
    "d": "....# ....# .#### #...# #...# #...# .####",
    "e": "..... ..... .###. #...# ##### #.... .###.",
    "f": "..##. .#... ####. .#... .#... .#... .#...",
    "g": "..... ..... .#### #...# #...# #...# .#### ....# .###.",
    "h": "#.... #.... ####. #...# #...# #...# #...#",
    "i": "..#.. ..... .##.. ..#.. ..#.. ..#.. .###.",
    "j": "...#. ..... ..##. ...#. ...#. ...#. ...#. #..#. .##..",
    "k": "#.... #.... #..#. #.#.. ##... #.#.. #..#.",
    "l": ".##.. ..#.. ..#.. ..#.. ..#.. ..#.. .###.",
    "m": "..... ..... ##.#. #.#.# #.#.# #.#.# #.#.#",
    "n": "..... ..... ####. #...# #...# #...# #...#",
    "o": "..... ..... .###. #...# #...# #...# .###.",
    "p": "..... ..... ####. #...# #...# #...# ####. #.... #....",
    "q": "..... ..... .#### #...# #...# #...# .#### ....# ....#",
    "r": "..... ..... #.##. ##..# #.... #.... #....",
    "s": "..... ..... .#### #.... .###. ....# ####.",
    "t": ".#... .#... ####. .#... .#... .#..# ..##.",
    "u": "..... ..... #...# #...# #...# #..## .##.#",
    "v": "..... ..... #...# #...# #...# .#.#. ..#..",
    "w": "..... ..... #...# #.#.# #.#.# #.#.# .#.#.",
    "x": "..... ..... #...# .#.#. ..#.. .#.#. #...#",
    "y": "..... ..... #...# #...# #...# #...# .#### ....# .###.",
    "z": "..... ..... ##### ...#. ..#.. .#... #####",
    "_": "..... ..... ..... ..... ..... ..... ..... #####",
    " ": ".....",
}
# Glyphs are 5 by 7 dots with two rows below the line. The dot size keeps
# the letters about 10 px high when the picture is shown 480 px wide.
dot = max(1, -(-10 * width // (480 * 7)))
swatch = 7 * dot
entries = [(unit, drawn[unit]) for unit in unit_colours if unit in drawn]
entries += [(label, drawn[label]) for label in ("clock tree", "other cells", "macros", "placement blockages", "pins")
            if label in drawn]
gap = 6 * dot
column = swatch + 3 * dot + 6 * dot * max(len(label) for label, _ in entries) + gap
columns = max(1, (width - 4 * dot + gap) // column)
rows = -(-len(entries) // columns)
line = 11 * dot
legend = bytearray(b"\xff" * (width * (rows * line + 4 * dot) * 3))


def fill(x0, y0, size_x, size_y, colour):
    for y in range(y0, y0 + size_y):
        offset = 3 * (y * width + x0)
        legend[offset:offset + 3 * size_x] = bytes(colour) * size_x


for index, (label, colour) in enumerate(entries):
    x = 4 * dot + (index // rows) * column
    y = 3 * dot + (index % rows) * line
    fill(x, y, swatch, swatch, outline_colour)
    fill(x + dot // 2 + 1, y + dot // 2 + 1, swatch - 2 * (dot // 2 + 1), swatch - 2 * (dot // 2 + 1), colour)
    x += swatch + 3 * dot
    for character in label:
        for row, bits in enumerate(glyphs[character].split()):
            for bit, value in enumerate(bits):
                if value == "#":
                    fill(x + bit * dot, y + row * dot, dot, dot, (0, 0, 0))
        x += 6 * dot
pixels += legend
height += rows * line + 4 * dot

raw = b"".join(b"\x00" + bytes(pixels[3 * width * row:3 * width * (row + 1)]) for row in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)


with open(png, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                 + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
print("picture: " + ", ".join(f"{label} {'#%02x%02x%02x' % colour}" for label, colour in entries))
