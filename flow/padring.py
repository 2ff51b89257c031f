# Pad ring: pads on the plan's sides, corners, IO fillers and the chip pins
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import plan

build = os.environ["BUILD"]
tech = Tech()
design = Design(tech)
design.readDb(f"{build}/2_1_outline.odb")
block = design.getBlock()
db = design.getDb()
um = block.getDbUnitsPerMicron()
die = block.getDieArea()
size = die.xMax() / um

pads = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith(plan.PAD_PREFIX)}
orders = plan.side_orders(pads)

ORIENT = {"south": "R0", "east": "R90", "north": "R180", "west": "R270"}


def put(inst, side, along):
    """Place a ring cell with its outer edge on the die edge, starting `along` microns
    from the side's first end (west end of south and north, south end of east and west)."""
    inst.setOrient(ORIENT[side])
    inst.setLocation(0, 0)
    box = inst.getBBox()
    width, depth = box.getDX(), box.getDY()
    start = int(round(along * um))
    if side == "south":
        x, y = start, 0
    elif side == "north":
        x, y = start, die.yMax() - depth
    elif side == "east":
        x, y = die.xMax() - width, start
    else:
        x, y = 0, start
    inst.setLocation(x - box.xMin(), y - box.yMin())
    inst.setPlacementStatus("FIRM")


# Pads, spread evenly between the corners
span = size - 2 * plan.PAD_DEPTH
slots = {}
for side, order in orders.items():
    gap = (span - len(order) * plan.PAD_WIDTH) / (len(order) + 1)
    if gap < plan.setting("PAD_GAP") - 1e-6:
        sys.exit(f"padring: {len(order)} pads do not fit on the {side} side")
    taken = []
    for index, name in enumerate(order):
        along = plan.PAD_DEPTH + plan.snap(gap * (index + 1) + plan.PAD_WIDTH * index, 1.0)
        put(pads[name], side, along)
        taken.append((along, along + plan.PAD_WIDTH))
    slots[side] = taken
    print(f"padring: {side} {len(order)} pads, {gap:.1f} um apart")

# Corners
corner = db.findMaster("sg13g2_Corner")
for side, (x, y) in {"south": (0, 0), "east": (size - plan.PAD_DEPTH, 0),
                     "north": (size - plan.PAD_DEPTH, size - plan.PAD_DEPTH), "west": (0, size - plan.PAD_DEPTH)}.items():
    inst = odb.dbInst_create(block, corner, f"u_corner_{side}")
    inst.setOrient(ORIENT[side])
    inst.setLocation(0, 0)
    box = inst.getBBox()
    inst.setLocation(int(round(x * um)) - box.xMin(), int(round(y * um)) - box.yMin())
    inst.setPlacementStatus("FIRM")

# IO fillers in every gap, widest first
fillers = sorted((db.findMaster(name) for name in ("sg13g2_Filler10000", "sg13g2_Filler4000", "sg13g2_Filler2000",
                                                    "sg13g2_Filler1000", "sg13g2_Filler400", "sg13g2_Filler200")),
                 key=lambda master: -master.getWidth())
count = 0
for side, taken in slots.items():
    edges = [plan.PAD_DEPTH] + [end for pair in taken for end in pair] + [size - plan.PAD_DEPTH]
    for start, end in zip(edges[0::2], edges[1::2]):
        position = start
        while end - position > 1e-6:
            master = next(m for m in fillers if m.getWidth() / um <= end - position + 1e-6)
            inst = odb.dbInst_create(block, master, f"u_iofill_{side}_{count}")
            put(inst, side, position)
            position += master.getWidth() / um
            count += 1
print(f"padring: {count} IO fillers")

# Chip pins on the pads' own pad pin, on Metal5 (the highest signal layer)
metal5 = db.getTech().findLayer("Metal5")
for name, inst in pads.items():
    iterm = inst.findITerm("pad")
    if iterm is None or iterm.getNet() is None:
        continue
    bterms = iterm.getNet().getBTerms()
    if len(bterms) != 1:
        sys.exit(f"padring: {name}/pad reaches {len(bterms)} chip ports")
    # The pad pin has the same shape on every metal, so its box serves for Metal5.
    box = iterm.getBBox()
    bpin = odb.dbBPin_create(bterms[0])
    odb.dbBox_create(bpin, metal5, box.xMin(), box.yMin(), box.xMax(), box.yMax())
    bpin.setPlacementStatus("FIRM")

design.writeDb(f"{build}/2_2_padring.odb")
