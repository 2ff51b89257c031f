# Macros by the plan's floorplan table, halos and the southwest keep-out
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import plan

build = os.environ["BUILD"]
tech = Tech()
design = Design(tech)
design.readDb(f"{build}/2_2_padring.odb")
block = design.getBlock()
db = design.getDb()
um = block.getDbUnitsPerMicron()
core_box = block.getCoreArea()
core = tuple(value / um for value in (core_box.xMin(), core_box.yMin(), core_box.xMax(), core_box.yMax()))

ratio = plan.setting("KEEPOUT_RATIO")
halo = plan.setting("MACRO_HALO")
keepout = plan.keepout_box(core, ratio)

# Macro places
macros = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock() and not inst.getMaster().getName().startswith(plan.PAD_PREFIX):
        owner = plan.macro_owner(inst.getName())
        if owner is None:
            sys.exit(f"macros: {inst.getName()} is not a wrapper's u_macro")
        macros[owner] = inst
sizes = {name: (db.findMaster(name).getWidth() / um, db.findMaster(name).getHeight() / um) for name in plan.MACROS}
targets = plan.macro_targets(core, sizes, halo, plan.setting("EDGE_STRIP"), keepout)
if sorted(macros) != sorted(targets):
    sys.exit(f"macros: the netlist has {sorted(macros)}, the plan places {sorted(targets)}")

for owner, (x, y, orient) in targets.items():
    inst = macros[owner]
    inst.setOrient(orient)
    inst.setLocation(0, 0)
    box = inst.getBBox()
    inst.setLocation(int(round(x * um)) - box.xMin(), int(round(y * um)) - box.yMin())
    inst.setPlacementStatus("FIRM")
    print(f"macros: {owner} at ({x}, {y}) {orient}")

# Keep-out: no cells and no signal wiring
x0, y0, x1, y1 = (int(round(value * um)) for value in keepout)
odb.dbBlockage_create(block, x0, y0, x1, y1)
for index in range(1, 6):
    odb.dbObstruction_create(block, db.getTech().findLayer(f"Metal{index}"), x0, y0, x1, y1)
print(f"macros: keep-out {keepout}")

# Rows end at the halos and the keep-out
halo_dbu = int(round(halo * um))
design.evalTclString(f"cut_rows -halo_width_x {halo} -halo_width_y {halo}")
# The row that starts on the keep-out's top edge is cut as well. Its lower rail would lie half
# inside the keep-out's Metal1 obstruction, where the grid drops it, and leave the row's VSS
# pins over the keep-out unconnected.
for row in list(block.getRows()):
    box = row.getBBox()
    if box.xMin() < x1 and box.xMax() > x0 and box.yMin() <= y1 and box.yMax() > y0:
        # The keep-out stands in the southwest corner, so the part of the row east of it stays.
        name, site, orient, spacing = row.getName(), row.getSite(), row.getOrient(), row.getSpacing()
        origin_x, origin_y = row.getOrigin()
        start = max(origin_x, origin_x + -(-(x1 - origin_x) // spacing) * spacing)
        count = (box.xMax() - start) // spacing
        odb.dbRow_destroy(row)
        if count > 0:
            odb.dbRow_create(block, name, site, start, origin_y, orient, "HORIZONTAL", count, spacing)

design.writeDb(f"{build}/2_3_macros.odb")
