# Layout picture for the README: die, pads, macros, keep-out, standard cells and fences
import os
import struct
import zlib

import odb

SIZE = int(os.environ.get("PNG_SIZE", "640"))
db = odb.dbDatabase.create()
odb.read_db(db, os.environ["PNG_DB"])
block = db.getChip().getBlock()
die = block.getDieArea()
scale = SIZE / max(die.dx(), die.dy())
image = [[(255, 255, 255)] * SIZE for _ in range(SIZE)]


def fill(box, colour, outline=None):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((box.yMin() - die.yMin()) * scale)
    y1 = max(y0 + 1, int((box.yMax() - die.yMin()) * scale))
    for y in range(max(0, y0), min(SIZE, y1)):
        row = image[SIZE - 1 - y]
        for x in range(max(0, x0), min(SIZE, x1)):
            edge = x in (x0, x1 - 1) or y in (y0, y1 - 1)
            row[x] = outline if (outline and edge) else colour


def box_of(inst):
    box = inst.getBBox()
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


# Core area and keep-out
fill(block.getCoreArea(), (236, 236, 236), (120, 120, 120))
for blockage in block.getBlockages():
    fill(blockage.getBBox(), (255, 214, 214), (200, 60, 60))

# Standard cells, coloured by whether they stand in a fence
fenced = set()
for region in block.getRegions():
    for group in region.getGroups():
        for inst in group.getInsts():
            fenced.add(inst.getName())
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.isPad() or master.getType() in ("PAD", "PAD_SPACER", "PAD_POWER", "PAD_INPUT",
                                                                     "PAD_OUTPUT", "PAD_INOUT", "ENDCAP"):
        continue
    if not inst.isPlaced():
        continue
    colour = (40, 150, 60) if inst.getName() in fenced else (120, 160, 220)
    fill(box_of(inst), colour)

# Macros and pads on top
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        fill(box_of(inst), (60, 60, 140), (20, 20, 60))
    elif master.isPad() or master.getType().startswith("PAD") or master.getName().startswith("sg13g2_Corner"):
        name = master.getName()
        colour = (230, 170, 40) if "IOPadIn" in name or "IOPadOut" in name else (170, 170, 170)
        fill(box_of(inst), colour, (90, 90, 90))

raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in image)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", SIZE, SIZE, 8, 2, 0, 0, 0))
png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
with open(os.environ["PNG_OUT"], "wb") as out:
    out.write(png)
print("layout picture", os.environ["PNG_OUT"], SIZE, "px")
