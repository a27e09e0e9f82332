# Layout picture of a placed or routed database
#
# Run as: openroad -python -exit scripts/layout_picture.py DATABASE PICTURE
# Draws macros, standard cells and pins in a small PNG, without a display.

import struct
import sys
import zlib

import odb

WIDTH = 800
MACRO = (170, 200, 120)
CELL = (70, 110, 190)
CLOCK_CELL = (230, 170, 40)
PAD = (230, 60, 60)
BACKGROUND = (16, 16, 24)
OUTLINE = (200, 200, 200)

database_path = sys.argv[1]
picture_path = sys.argv[2]

# read the database
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
die = block.getDieArea()
scale = WIDTH / die.dx()
height = int(die.dy() * scale) + 1
pixels = [[BACKGROUND] * WIDTH for _ in range(height)]


def fill(box, colour, minimum=1):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + minimum, int((box.xMax() - die.xMin()) * scale))
    y0 = int((box.yMin() - die.yMin()) * scale)
    y1 = max(y0 + minimum, int((box.yMax() - die.yMin()) * scale))
    for y in range(max(0, y0), min(height, y1)):
        row = pixels[height - 1 - y]
        for x in range(max(0, x0), min(WIDTH, x1)):
            row[x] = colour


# draw instances, macros first
print("picture: reading %d instances" % len(block.getInsts()))
instances = list(block.getInsts())
for instance in instances:
    if instance.isBlock():
        fill(instance.getBBox(), MACRO)
for instance in instances:
    master = instance.getMaster()
    if instance.isBlock() or not instance.isPlaced():
        continue
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
        continue
    name = master.getName()
    colour = CLOCK_CELL if name.startswith(("ICG", "CKINV")) else CELL
    fill(instance.getBBox(), colour)

# draw signal pins
for terminal in block.getBTerms():
    if terminal.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in terminal.getBPins():
        for box in pin.getBoxes():
            fill(box, PAD, minimum=2)

# draw the die outline
for x in range(WIDTH):
    pixels[0][x] = OUTLINE
    pixels[height - 1][x] = OUTLINE
for y in range(height):
    pixels[y][0] = OUTLINE
    pixels[y][WIDTH - 1] = OUTLINE


# write the PNG
def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)
with open(picture_path, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n")
    stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH, height, 8, 2, 0, 0, 0)))
    stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    stream.write(chunk(b"IEND", b""))
print("picture: wrote %s, %d x %d" % (picture_path, WIDTH, height))
