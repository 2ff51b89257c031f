# ECO 2 spares held: dont_touch on every spare cell and tie net, after the last repair round
import os

from openroad import Design, Tech

build = os.environ["BUILD"]
tech = Tech()
design = Design(tech)
design.readDb(f"{build}/eco2_8_route.odb")
block = design.getBlock()
cells = [inst for inst in block.getInsts() if inst.getName().startswith("spare_")]
nets = [net for net in block.getNets() if net.getName().startswith("spare_")]
for item in cells + nets:
    item.setDoNotTouch(True)
print(f"spare hold: {len(cells)} cells and {len(nets)} nets dont_touch")
design.writeDb(f"{build}/eco2_8_hold.odb")
