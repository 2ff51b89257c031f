"""Activ, GatPoly and pad ring Metal2 fill for the density rules, in the top cell of the streamed GDS.

Run as klayout -zz -rd gds=FILE -rd keepout="X0 Y0 X1 Y1" -r fill_front.py (microns).
"""
import pya

ACTIV_FILL = (1, 22)
POLY_FILL = (5, 22)
METAL2 = ((10, 0), (10, 2), (10, 22))
METAL2_FILL = (10, 22)

# Tile of 10 x 5 um: an Activ square and two GatPoly bars, each 1 um or more from the
# other shapes and from the next tile's. One bar of 3 x 1.4 um left the global GatPoly
# density under 15%, and two of 4.2 x 1.3 um 14.99% once the core had grown.
TILE = (10.0, 5.0)
ACTIV_BOX = (0.8, 0.8, 4.2, 4.2)
POLY_BOXES = ((5.4, 0.45, 9.6, 1.9), (5.4, 2.9, 9.6, 4.35))

# Fill keeps 2 um from every cell's outline (pads, SRAMs, standard and fill cells), and
# the keep-out stays bare for the monitor and sensor added at assembly.
CELL_MARGIN = 2.0

layout = pya.Layout()
layout.read(gds)  # noqa: F821 - set by klayout -rd
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


# The metal fill comes in a cell of its own over the whole ring, which is no outline.
cells = pya.Region()
for inst in top.each_inst():
    if not inst.cell.name.endswith("_DEF_FILL"):
        cells.insert(inst.bbox())
cells.merge()
x0, y0, x1, y1 = (float(value) for value in keepout.split())  # noqa: F821
blocked = cells.sized(um(CELL_MARGIN)) + pya.Region(pya.Box(um(x0), um(y0), um(x1), um(y1))).sized(um(CELL_MARGIN))
die = top.bbox()
free = pya.Region(die) - blocked

activ = pya.Region()
poly = pya.Region()
width, height = um(TILE[0]), um(TILE[1])
x = die.left
while x + width <= die.right:
    y = die.bottom
    while y + height <= die.top:
        tile = pya.Box(x, y, x + width, y + height)
        activ.insert(pya.Box(x + um(ACTIV_BOX[0]), y + um(ACTIV_BOX[1]), x + um(ACTIV_BOX[2]), y + um(ACTIV_BOX[3])))
        for box in POLY_BOXES:
            poly.insert(pya.Box(x + um(box[0]), y + um(box[1]), x + um(box[2]), y + um(box[3])))
        y += height
    x += width
activ = activ.inside(free)
poly = poly.inside(free)

top.shapes(layout.layer(*ACTIV_FILL)).insert(activ)
top.shapes(layout.layer(*POLY_FILL)).insert(poly)

# Pad ring Metal2 fill
# The ring's filler and corner cells carry no Metal2, and the final stage's metal fill
# stops inside the ring, so without this fill the chip's Metal2 density stays under the
# 35% minimum. Shapes keep 0.5 um from all Metal2, as in the final stage, and 2 um from
# the die edge. Each free area is tiled from its own corner, largest shape first.
METAL2_SPACE = 0.5
METAL2_EDGE = 2.0
METAL2_SIZES = ((5.0, 5.0), (2.0, 5.0), (5.0, 2.0), (1.0, 5.0), (5.0, 1.0), (1.0, 1.0))

# The cells' rails reach 0.62 um past their outlines, so the areas are taken from prBoundary.
boundary = layout.layer(189, 4)
spaces = pya.Region()
for inst in top.each_inst():
    if inst.cell.name.startswith(("sg13g2_Filler", "sg13g2_Corner")):
        spaces.insert(inst.cell.bbox(boundary).transformed(inst.trans))
spaces.merge()
near = spaces.sized(um(METAL2_SPACE + 1.0))
metal2 = pya.Region()
for layer in METAL2:
    metal2.insert(pya.Region(pya.RecursiveShapeIterator(layout, top, layout.layer(*layer), near, True)))
free = (spaces & pya.Region(die).sized(-um(METAL2_EDGE))) - metal2.sized(um(METAL2_SPACE))

metal2_fill = pya.Region()
space = um(METAL2_SPACE)
for size in METAL2_SIZES:
    width, height = um(size[0]), um(size[1])
    candidates = pya.Region()
    for area in free.each():
        box = area.bbox()
        x = box.left
        while x + width <= box.right:
            y = box.bottom
            while y + height <= box.top:
                candidates.insert(pya.Box(x, y, x + width, y + height))
                y += height + space
            x += width + space
    placed = candidates.inside(free)
    metal2_fill += placed
    free -= placed.sized(space)
top.shapes(layout.layer(*METAL2_FILL)).insert(metal2_fill)

layout.write(gds)
print(f"fill_front: {activ.count()} Activ, {poly.count()} GatPoly and {metal2_fill.count()} pad ring Metal2 fill shapes")
