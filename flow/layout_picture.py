# Placement picture of a database, registers coloured by unit and other cells grey (openroad -python -exit flow/layout_picture.py IN.odb OUT.png)

import struct
import sys
import zlib

import odb

UNITS = [
    ("u_write_path.u_sector_input", (0, 170, 200)),
    ("u_write_path.u_slot_table", (140, 60, 190)),
    ("u_write_path.u_shuffle", (40, 90, 220)),
    ("u_write_path.u_convert_array", (240, 150, 30)),
    ("u_write_path.u_merge", (30, 160, 60)),
    ("u_drain", (220, 40, 40)),
    ("u_regs", (150, 100, 50)),
]
OTHER = (185, 185, 185)
MACRO = (70, 70, 70)
PIN_EDGE = (255, 220, 0)
NOTCH = (225, 225, 225)
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)

source, picture = sys.argv[1], sys.argv[2]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
units = block.getDefUnits()
die = block.getDieArea()

width = 800
scale = width / die.dx()
height = int(die.dy() * scale) + 1
pixels = [[WHITE] * width for _ in range(height)]


def fill(box, colour):
    left = int((box.xMin() - die.xMin()) * scale)
    right = max(left + 1, int((box.xMax() - die.xMin()) * scale))
    top = height - 1 - int((box.yMax() - die.yMin()) * scale)
    bottom = max(top + 1, height - 1 - int((box.yMin() - die.yMin()) * scale))
    for row in range(max(top, 0), min(bottom, height)):
        pixels[row][max(left, 0):min(right, width)] = [colour] * (min(right, width) - max(left, 0))


# Blockages, which hold the notch
for blockage in block.getBlockages():
    fill(blockage.getBBox(), NOTCH)

# Cells by unit, macros last
macros = []
for instance in block.getInsts():
    if not instance.isPlaced():
        continue
    master = instance.getMaster()
    if master.isBlock():
        macros.append(instance)
        continue
    if master.isFiller() or master.isEndCap() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
        continue
    colour = next((colour for prefix, colour in UNITS if instance.getName().startswith(prefix)), OTHER)
    fill(instance.getBBox(), colour)

for instance in macros:
    box = instance.getBBox()
    fill(box, MACRO)

    # The LEF puts every signal pin on the edge at x = 0
    edge = box.xMin() if instance.getOrient() in ("R0", "MX") else box.xMax()
    strip = odb.Rect(edge - int(0.6 * units), box.yMin(), edge + int(0.6 * units), box.yMax())
    fill(strip, PIN_EDGE)

# Signal pins
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in term.getBPins():
        for shape in pin.getBoxes():
            grown = odb.Rect(shape.xMin() - units, shape.yMin() - units, shape.xMax() + units, shape.yMax() + units)
            fill(grown, BLACK)

# Die outline
for column in range(width):
    pixels[0][column] = BLACK
    pixels[height - 1][column] = BLACK
for row in range(height):
    pixels[row][0] = BLACK
    pixels[row][width - 1] = BLACK

raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(picture, "wb") as output:
    output.write(b"\x89PNG\r\n\x1a\n")
    output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    output.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    output.write(chunk(b"IEND", b""))
print(f"{picture}: {width} x {height} pixels, {len(macros)} macros")
