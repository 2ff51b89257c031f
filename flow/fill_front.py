"""Activ and GatPoly fill for the density rules, in the top cell of the streamed GDS.

Run as klayout -zz -rd gds=FILE -rd keepout="X0 Y0 X1 Y1" -r fill_front.py (microns).
"""
import pya

ACTIV_FILL = (1, 22)
POLY_FILL = (5, 22)

# Tile of 10 x 5 um: an Activ square and a GatPoly bar, each 1.6 um or more from the other
# and from the next tile's shapes.
TILE = (10.0, 5.0)
ACTIV_BOX = (0.8, 0.8, 4.2, 4.2)
POLY_BOX = (5.8, 1.8, 8.8, 3.2)

# Fill keeps 2 um from every cell's outline (pads, SRAMs, standard and fill cells), and
# the keep-out stays bare for the monitor and sensor added at assembly.
CELL_MARGIN = 2.0

layout = pya.Layout()
layout.read(gds)  # noqa: F821 - set by klayout -rd
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


cells = pya.Region()
for inst in top.each_inst():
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
        poly.insert(pya.Box(x + um(POLY_BOX[0]), y + um(POLY_BOX[1]), x + um(POLY_BOX[2]), y + um(POLY_BOX[3])))
        y += height
    x += width
activ = activ.inside(free)
poly = poly.inside(free)

top.shapes(layout.layer(*ACTIV_FILL)).insert(activ)
top.shapes(layout.layer(*POLY_FILL)).insert(poly)
layout.write(gds)
print(f"fill_front: {activ.count()} Activ and {poly.count()} GatPoly fill shapes")
