# ECO 2 tie pairs: each revision bit's tie-high and tie-low, side by side near the logic they feed
# The cone copy brings in only the tie that drives a register's cone, so both cells of every
# pair are placed here first, under their netlist names. The cones stage then finds the used
# one as a leaf, and the other stays beside it for a later Metal1 edit.
import collections
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as nl
from free_sites import FreeSites

env = os.environ
build = env["BUILD"]
os.makedirs(f"{build}/reports", exist_ok=True)

tech = Tech()
design = Design(tech)
design.readDb(env["ECO_START"])
block = design.getBlock()
db = design.getDb()
um = block.getDbUnitsPerMicron()

design.evalTclString("remove_fillers")
fills = list(block.getFills())
for fill in fills:
    odb.dbFill_destroy(fill)
print(f"ties: {len(fills)} metal fill shapes removed")

liberty = nl.read_liberty(f"{env['FLOW_HOME']}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
eco = nl.Netlist(env["ECO_NETLIST"], liberty)

# Named tie cells of the ECO netlist, by pair
pairs = collections.defaultdict(list)
for name, (master, pins) in eco.cells.items():
    if master in ("sg13g2_tiehi", "sg13g2_tielo") and eco.boundary(name):
        pairs[name.rsplit(".", 1)[0]].append(name)
if not pairs:
    sys.exit("ties: the ECO netlist has no named tie cells")
for parent, names in pairs.items():
    masters = sorted(eco.cells[name][0] for name in names)
    if masters != ["sg13g2_tiehi", "sg13g2_tielo"]:
        sys.exit(f"ties: {parent} holds {masters}, not one tie-high and one tie-low")


# Registers and macro pins that a tie reaches through the generated gates
def reached(net):
    found = set()
    seen = set()
    work = [net]
    while work:
        current = work.pop()
        if current in seen:
            continue
        seen.add(current)
        for cell, pin in eco.loads.get(current, []):
            if eco.boundary(cell):
                found.add(cell)
                continue
            master, pins = eco.cells[cell]
            work.extend(out for out_pin, out in pins.items() if eco.is_output(master, out_pin))
    return found


sites = FreeSites(block, float(env["MACRO_HALO"]), env["FILL_CELLS"].split())
report = open(f"{build}/reports/eco2_0_ties.txt", "w")
for parent in sorted(pairs):
    names = sorted(pairs[parent])
    if any(block.findInst(nl.db_name(name)) for name in names):
        sys.exit(f"ties: {parent} is already in the database")
    used = [name for name in names if eco.loads.get(eco.cells[name][1].get("L_HI") or eco.cells[name][1].get("L_LO"))]
    if len(used) != 1:
        sys.exit(f"ties: {parent} has {len(used)} tie cells with loads, not one")
    output = eco.cells[used[0]][1].get("L_HI") or eco.cells[used[0]][1].get("L_LO")
    points = []
    for cell in reached(output):
        inst = block.findInst(nl.db_name(cell))
        if inst is not None and inst.isPlaced():
            box = inst.getBBox()
            points.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
    if not points:
        sys.exit(f"ties: nothing that {used[0]} feeds is in the database")
    x = sum(point[0] for point in points) / len(points)
    y = sum(point[1] for point in points) / len(points)
    insts = [odb.dbInst_create(block, db.findMaster(eco.cells[name][0]), nl.db_name(name)) for name in names]
    width = sum(inst.getMaster().getWidth() for inst in insts)
    left, row_y, _ = sites.place(insts[0], x, y, width)
    insts[1].setOrient(insts[0].getOrient())
    insts[1].setLocation(left + insts[0].getMaster().getWidth(), row_y)
    insts[1].setPlacementStatus("PLACED")
    line = (f"{parent}: {names[0]} and {names[1]} at ({left / um:.2f}, {row_y / um:.2f}), bit from {used[0]}, "
            f"{len(points)} registers fed, {abs(left - x) / um + abs(row_y - y) / um:.1f} um from their centre")
    print(f"ties: {line}")
    report.write(line + "\n")
report.close()

design.evalTclString("check_placement -verbose")
design.writeDb(f"{build}/eco2_0_ties.odb")
