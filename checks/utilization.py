# Utilization of a database: cells (no fill or decap) and macros over the core less the keep-out
import os
import sys

from openroad import Design, Tech

TARGET = 0.52
# The routed chip is held to the target within half a point on either side. A placed
# database, which the tree and repairs have still to grow, is held only under the target.
BAND = 0.005
ROUTED = os.environ.get("UTIL_ROUTED") == "1"
KEEPOUT_RATIO = 0.2
NOT_COUNTED = ("sg13g2_fill", "sg13g2_decap", "sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner")

database = os.environ.get("UTIL_DB", "build/flow/3_3_place.odb")
if not os.path.exists(database):
    sys.exit(f"FAIL: no database {database}")
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
um = block.getDbUnitsPerMicron()
core = block.getCoreArea()
core_area = core.dx() * core.dy() / um / um

# Keep-out: the placement blockage on the core's southwest corner
keepout = None
for blockage in block.getBlockages():
    box = blockage.getBBox()
    if box.xMin() <= core.xMin() and box.yMin() <= core.yMin() and box.xMax() > core.xMin() and box.yMax() > core.yMin():
        keepout = box
if keepout is None:
    sys.exit(f"FAIL: {database} has no placement blockage on the core's southwest corner")
width = (min(keepout.xMax(), core.xMax()) - core.xMin()) / um
height = (min(keepout.yMax(), core.yMax()) - core.yMin()) / um
keepout_area = width * height

# Cells and macros
cells = 0.0
macros = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getName().startswith(NOT_COUNTED):
        continue
    area = master.getWidth() * master.getHeight() / um / um
    if master.isBlock():
        macros += area
    else:
        cells += area

usable = core_area - keepout_area
utilization = (cells + macros) / usable
print(f"database      {database}")
print(f"core          {core.dx() / um:.2f} x {core.dy() / um:.2f} um, {core_area:,.0f} um2")
print(f"keep-out      {width:.2f} x {height:.2f} um, {keepout_area:,.0f} um2")
print(f"cells         {cells:,.0f} um2")
print(f"macros        {macros:,.0f} um2")
print(f"utilization   {utilization:.4%} against the {TARGET:.0%} target")

failures = []
side = KEEPOUT_RATIO * core.dx() / um
if abs(width - side) > 0.01 * side or abs(height - side) > 0.01 * side:
    failures.append(f"the keep-out is {width:.2f} x {height:.2f} um, a fifth of the core is {side:.2f} um")
if ROUTED:
    low, high = TARGET - BAND, TARGET + BAND
    if utilization > high:
        failures.append(f"utilization {utilization:.4%} is over the band of {low:.1%} to {high:.1%}")
    if utilization < low:
        failures.append(f"utilization {utilization:.4%} is under the band of {low:.1%} to {high:.1%}")
elif utilization > TARGET + 5e-5:
    failures.append(f"utilization {utilization:.4%} is over the {TARGET:.0%} target")
for message in failures:
    print(f"FAIL: {message}")
if failures:
    sys.exit(1)
if ROUTED:
    print(f"PASS: {(utilization - TARGET) * 100:+.2f} points from the target, within {BAND * 100:.1f}")
else:
    print(f"PASS: {(TARGET - utilization) * 100:.2f} points under the target")
