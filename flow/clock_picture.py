import fnmatch
import os
import struct
import sys
import zlib

import odb

# The clock trees drawn over the die: every clock net as lines from its driver
# to its loads, coloured by the gate above it. Gates of one unit share a hue.
path, png, gate_cells, clocks = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
scale = float(os.environ.get("PICTURE_SCALE", "4"))

db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()
micron = block.getDbUnitsPerMicron()
die = block.getDieArea()
legend_width = 380
plot_width = int(die.dx() / micron * scale) + 1
width = plot_width + legend_width
height = max(int(die.dy() / micron * scale) + 1, 300)
pixels = bytearray(b"\xff" * (width * height * 3))

# 5 x 7 glyphs, one hex byte a row
GLYPHS = {
    "A": "0E11111F111111", "B": "1E11111E11111E", "C": "0E11101010110E", "D": "1E11111111111E",
    "E": "1F10101E10101F", "F": "1F10101E101010", "G": "0E11101711110F", "H": "1111111F111111",
    "I": "0E04040404040E", "J": "0702020202120C", "K": "11121418141211", "L": "1010101010101F",
    "M": "111B1515111111", "N": "11111915131111", "O": "0E11111111110E", "P": "1E11111E101010",
    "Q": "0E11111115120D", "R": "1E11111E141211", "S": "0F10100E01011E", "T": "1F040404040404",
    "U": "1111111111110E", "V": "11111111110A04", "W": "1111111515150A", "X": "11110A040A1111",
    "Y": "11110A04040404", "Z": "1F01020408101F", "0": "0E11131519110E",
    "1": "040C040404040E", "2": "0E11010204081F", "3": "1F02040201110E", "4": "02060A121F0202",
    "5": "1F101E0101110E", "6": "0608101E11110E", "7": "1F010204080808", "8": "0E11110E11110E",
    "9": "0E11110F01020C", "_": "0000000000001F", ".": "00000000000C0C", "-": "0000001F000000",
    " ": "00000000000000", "(": "02040808080402", ")": "08040202020408", ",": "000000000C0408",
    "/": "01010204081010", ":": "000C0C000C0C00",
}


def put(x, y, colour):
    if 0 <= x < width and 0 <= y < height:
        offset = 3 * (y * width + x)
        pixels[offset:offset + 3] = bytes(colour)


def fill(x0, y0, x1, y1, colour):
    for y in range(max(0, y0), min(height - 1, y1) + 1):
        for x in range(max(0, x0), min(width - 1, x1) + 1):
            put(x, y, colour)


def text(x, y, words, colour=(0, 0, 0)):
    for character in words.upper():
        rows = GLYPHS.get(character, GLYPHS[" "])
        for row in range(7):
            bits = int(rows[2 * row:2 * row + 2], 16)
            for column in range(5):
                if bits & (0x10 >> column):
                    put(x + column, y + row, colour)
        x += 6


def to_pixel(x, y):
    return int((x - die.xMin()) / micron * scale), int((die.yMax() - y) / micron * scale)


def line(start, end, colour):
    (x0, y0), (x1, y1) = start, end
    dx, dy = abs(x1 - x0), -abs(y1 - y0)
    sx, sy = (1 if x0 < x1 else -1), (1 if y0 < y1 else -1)
    error = dx + dy
    while True:
        put(x0, y0, colour)
        if x0 == x1 and y0 == y1:
            return
        twice = 2 * error
        if twice >= dy:
            error += dy
            x0 += sx
        if twice <= dx:
            error += dx
            y0 += sy


def centre(inst):
    box = inst.getBBox()
    return to_pixel((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def location(iterm):
    found, x, y = iterm.getAvgXY()
    return to_pixel(x, y) if found else centre(iterm.getInst())


def shade(hue, step):
    return tuple(min(255, int(channel * (0.55 + 0.45 * ((step * 7) % 10) / 9))) for channel in hue)


# die, core and macros
fill(0, 0, plot_width - 1, height - 1, (0xf4, 0xf4, 0xf4))
core = block.getCoreArea()
x0, y0 = to_pixel(core.xMin(), core.yMax())
x1, y1 = to_pixel(core.xMax(), core.yMin())
fill(x0, y0, x1, y1, (0xff, 0xff, 0xff))
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        x0, y0 = to_pixel(box.xMin(), box.yMax())
        x1, y1 = to_pixel(box.xMax(), box.yMin())
        fill(x0, y0, x1, y1, (0xc8, 0xc8, 0xc8))
        for x in range(x0, x1 + 1):
            put(x, y0, (0x50, 0x50, 0x50))
            put(x, y1, (0x50, 0x50, 0x50))
        for y in range(y0, y1 + 1):
            put(x0, y, (0x50, 0x50, 0x50))
            put(x1, y, (0x50, 0x50, 0x50))

# Gates are the cells that match the pattern given, buffers and inverters
# those with one input and one output. The walk follows both to the sinks.
palette = [(0xd6, 0x27, 0x28), (0x1f, 0x77, 0xb4), (0x2c, 0xa0, 0x2c), (0xff, 0x7f, 0x0e), (0x94, 0x67, 0xbd),
           (0x8c, 0x56, 0x4b), (0xe3, 0x77, 0xc2), (0x17, 0xbe, 0xcf), (0xbc, 0xbd, 0x22), (0x7f, 0x7f, 0x7f)]
trunks = [(0x20, 0x20, 0x20), (0x60, 0x60, 0x60)]
units = {}
counts = {"gates": 0, "buffers": 0}
marks = []
for index, name in enumerate(clocks):
    bterm = block.findBTerm(name)
    if bterm is None or bterm.getNet() is None:
        sys.exit(f"clock picture: no port {name} with a net")
    queue = [(bterm.getNet(), trunks[index % len(trunks)])]
    while queue:
        net, colour = queue.pop()
        driver = net.getFirstOutput()
        if driver is not None:
            start = location(driver)
        else:
            box = bterm.getBBox()
            start = to_pixel((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            line(start, location(iterm), colour)
            inst = iterm.getInst()
            inputs = [term for term in inst.getITerms() if term.isInputSignal()]
            outputs = [term for term in inst.getITerms() if term.isOutputSignal() and term.getNet() is not None]
            gate = fnmatch.fnmatch(inst.getMaster().getName(), gate_cells)
            if not outputs or not (gate or len(inputs) == 1 and len(outputs) == 1):
                continue
            if gate:
                unit = inst.getName().split(".")[0]
                if unit not in units:
                    units[unit] = [palette[len(units) % len(palette)], 0]
                units[unit][1] += 1
                below = shade(units[unit][0], units[unit][1])
                counts["gates"] += 1
                marks.append((centre(inst), below, 4))
            else:
                below = colour
                counts["buffers"] += 1
                marks.append((centre(inst), colour, 2))
            for output in outputs:
                queue.append((output.getNet(), below))

# gates over buffers, each outlined in black
for size in (2, 4):
    for (x, y), colour, half in marks:
        if half != size:
            continue
        fill(x - half - 1, y - half - 1, x + half + 1, y + half + 1, (0, 0, 0))
        fill(x - half, y - half, x + half, y + half, colour)

# legend
left = plot_width + 16
fill(plot_width, 0, width - 1, height - 1, (0xff, 0xff, 0xff))
row = 12
text(left, row, "clock trees")
row += 16
for index, name in enumerate(clocks):
    fill(left, row, left + 14, row + 6, trunks[index % len(trunks)])
    text(left + 22, row, f"{name} ungated tree")
    row += 14
fill(left, row - 1, left + 8, row + 7, (0, 0, 0))
fill(left + 1, row, left + 7, row + 6, (0xff, 0xff, 0xff))
text(left + 22, row, f"clock gate ({counts['gates']})")
row += 14
fill(left + 2, row, left + 6, row + 4, (0, 0, 0))
text(left + 22, row, f"clock buffer ({counts['buffers']})")
row += 14
fill(left, row, left + 14, row + 6, (0xc8, 0xc8, 0xc8))
text(left + 22, row, "sram")
row += 22
text(left, row, "gates and their trees, by unit")
row += 16
for unit, (hue, count) in units.items():
    fill(left, row, left + 14, row + 6, hue)
    text(left + 22, row, f"{unit} ({count})")
    row += 14

raw = b"".join(b"\x00" + bytes(pixels[3 * width * line_index:3 * width * (line_index + 1)])
               for line_index in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)


with open(png, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                 + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
print(f"clock picture: {counts['gates']} gates, {counts['buffers']} buffers, {len(units)} units")
