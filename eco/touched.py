# Nets that an ECO stage changed against the release database: new nets, nets whose pins
# differ, and nets on a cell that moved or changed size
import os

import odb
from openroad import Design, Tech

env = os.environ
tech = Tech()
design = Design(tech)
design.readDb(env["TOUCHED_DB"])
block = design.getBlock()
start = odb.dbDatabase.create()
odb.read_db(start, env["ECO_START"])
start_block = start.getChip().getBlock()


def pins(net):
    found = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        found.append((inst.getName(), iterm.getMTerm().getName(), inst.getMaster().getName(), tuple(inst.getLocation()),
                      inst.getOrient()))
    found += [("port", bterm.getName()) for bterm in net.getBTerms()]
    return sorted(found)


touched = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    old = start_block.findNet(net.getName())
    if old is None or pins(old) != pins(net):
        touched.append(net.getName())
current = {net.getName() for net in block.getNets()}
removed = [net.getName() for net in start_block.getNets() if net.getName() not in current]
with open(env["TOUCHED_OUT"], "w") as handle:
    for name in touched:
        handle.write(f"touched {name}\n")
    for name in removed:
        handle.write(f"removed {name}\n")
print(f"touched: {len(touched)} nets changed or new, {len(removed)} removed against {env['ECO_START']}")
