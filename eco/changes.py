# Cells and nets of an ECO database against the release: added, removed, resized, moved, rerouted
import collections
import os

import odb

env = os.environ


def read(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


release = read(env["ECO_START"])
final = read(env["CHANGES_DB"])
fills = set(env["FILL_CELLS"].split())


def cells(block):
    return {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName() not in fills}


old, new = cells(release), cells(final)
added = [name for name in new if name not in old]
removed = [name for name in old if name not in new]
resized = [name for name in new if name in old and new[name].getMaster().getName() != old[name].getMaster().getName()]
moved = [name for name in new if name in old and (new[name].getLocation() != old[name].getLocation()
                                                  or new[name].getOrient() != old[name].getOrient())]


def wire_length(net):
    wire = net.getWire()
    return None if wire is None else wire.getLength()


rerouted = [net.getName() for net in final.getNets()
            if net.getSigType() not in ("POWER", "GROUND")
            and (release.findNet(net.getName()) is None or wire_length(release.findNet(net.getName())) != wire_length(net))]
with open(env["CHANGES_OUT"], "w") as out:
    out.write(f"cells_added {len(added)}\ncells_removed {len(removed)}\ncells_resized {len(resized)}\n"
              f"cells_moved {len(moved)}\nnets_rerouted {len(rerouted)}\n")
    out.write("added by master: " + ", ".join(f"{master} {count}" for master, count in collections.Counter(
        new[name].getMaster().getName() for name in added).most_common()) + "\n")
    out.write("removed by master: " + ", ".join(f"{master} {count}" for master, count in collections.Counter(
        old[name].getMaster().getName() for name in removed).most_common()) + "\n")
    for name in resized:
        out.write(f"resized {name} {old[name].getMaster().getName()} -> {new[name].getMaster().getName()}\n")
    for name in moved:
        out.write(f"moved {name}\n")
print(open(env["CHANGES_OUT"]).read())
