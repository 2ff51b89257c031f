# Revision tie pairs: each bit's tie-high and tie-low side by side, where placement put the used one
# A metal-only change moves a bit's Metal1 connection from one cell of its pair to the other, so
# the idle cell, which placement put anywhere, moves beside the one that drives the bit.
import os
import re
import sys

from openroad import Design, Tech

sys.path.insert(0, os.path.join(os.environ["ROOT"], "eco"))
from free_sites import FreeSites

env = os.environ
build = env["BUILD"]
tech = Tech()
design = Design(tech)
design.readDb(f"{build}/{env['TIES_FROM']}.odb")
block = design.getBlock()
um = block.getDbUnitsPerMicron()
PAIR = re.compile(r"^(u_core\.u_csr\.gen_revision\\\[\d+\\\]\.u_bit)\.u_(high|low)$")

pairs = {}
for inst in block.getInsts():
    match = PAIR.match(inst.getName())
    if match:
        pairs.setdefault(match.group(1), {})[match.group(2)] = inst
if len(pairs) != 4 or any(sorted(cells) != ["high", "low"] for cells in pairs.values()):
    sys.exit(f"ties: expected four revision bits of two cells each, found {sorted(pairs)}")


def driving(inst):
    net = next(iterm for iterm in inst.getITerms() if iterm.isOutputSignal()).getNet()
    return net is not None and any(iterm.isInputSignal() for iterm in net.getITerms())


# Both cells of a pair leave their sites first, so that the pair can take the used cell's place
for cells in pairs.values():
    for inst in cells.values():
        inst.setPlacementStatus("NONE")
sites = FreeSites(block, float(env["MACRO_HALO"]), env["FILL_CELLS"].split())

report = []
for name, cells in sorted(pairs.items()):
    used = [inst for inst in cells.values() if driving(inst)]
    if len(used) != 1:
        sys.exit(f"ties: {name} has {len(used)} cells that drive the bit, not one")
    idle = cells["low"] if used[0] is cells["high"] else cells["high"]
    x, y = used[0].getLocation()
    width = used[0].getMaster().getWidth() + idle.getMaster().getWidth()
    left, row_y, _ = sites.place(used[0], x + width / 2, y, width)
    idle.setOrient(used[0].getOrient())
    idle.setLocation(left + used[0].getMaster().getWidth(), row_y)
    idle.setPlacementStatus("PLACED")
    sites.take(left, row_y, left + width, row_y + idle.getMaster().getHeight())
    report.append(f"{name}: {used[0].getMaster().getName()} drives the bit, pair at ({left / um:.2f}, {row_y / um:.2f}), "
                  f"{(abs(left - x) + abs(row_y - y)) / um:.1f} um from where placement put it")

with open(f"{build}/reports/{env['TIES_TO']}.txt", "w") as handle:
    handle.write("\n".join(report) + "\n")
print("\n".join(report))
design.evalTclString("check_placement -verbose")
design.writeDb(f"{build}/{env['TIES_TO']}.odb")
