"""Activ and GatPoly fill for the density rules, in the top cell of the streamed GDS.

Run as klayout -zz -rd gds=FILE -rd keepout="X0 Y0 X1 Y1" -r fill_front.py (microns).
"""
import pya

ACTIV_FILL = (1, 22)
POLY_FILL = (5, 22)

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
layout.write(gds)
print(f"fill_front: {activ.count()} Activ and {poly.count()} GatPoly fill shapes")
