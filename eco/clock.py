# ECO 1 clock: each new register on a leaf of its own tree and edge beside its neighbours
import json
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clocks import db_clock

env = os.environ
build = env["BUILD"]
tech = Tech()
design = Design(tech)
design.readDb(f"{build}/eco1_2_place.odb")
block = design.getBlock()
db = design.getDb()
with open(f"{build}/eco1_1_cones.json") as handle:
    cones = json.load(handle)
new_registers = [block.findInst(name) for name in cones["new_registers"]]
new_names = set(cones["origin"])
fanout_limit = int(env["ECO_FANOUT_LIMIT"])
um = block.getDbUnitsPerMicron()


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def sinks(net):
    return sum(1 for iterm in net.getITerms() if iterm.isInputSignal())


# Lane registers, their spines and taps stay as they are
def lane(net):
    return net.getName().startswith("lane_")


# A leaf drives registers and the tree's dummy loads only; a net that also drives tree
# buffers is a trunk
def leaf_net(net):
    return not any(iterm.isInputSignal() and not iterm.getInst().getMaster().isSequential()
                   and iterm.getInst().getMaster().getName() != env["ANTENNA_CELL"]
                   and not iterm.getInst().getName().startswith("clkload") for iterm in net.getITerms())


neighbours = {}
for inst in block.getInsts():
    if not inst.getMaster().isSequential() or inst.getName() in new_names or "lane_" in inst.getName():
        continue
    clock = db_clock(inst)
    pin = inst.findITerm("CLK")
    if clock is None or lane(pin.getNet()):
        continue
    neighbours.setdefault(json.dumps(clock), []).append(inst)

# Leaves
# The nearest neighbour whose leaf has room under the fanout limit takes the register. When
# none of the nearest few has room, a leaf buffer of the same type goes in beside the
# nearest neighbour's, on the same parent net, and later new registers may share it.
report = []
added = {}
for inst in sorted(new_registers, key=lambda cell: cell.getName()):
    key = json.dumps(cones["clocks"][inst.getName()])
    point = center(inst)
    others = sorted(neighbours[key], key=lambda other: distance(center(other), point))[:int(env["ECO_CLOCK_CANDIDATES"])]
    leaf = None
    for other in others:
        net = other.findITerm("CLK").getNet()
        if (leaf_net(net) and sinks(net) < fanout_limit
                and distance(center(other), point) <= float(env["ECO_CLOCK_REACH_UM"]) * um):
            leaf = net
            break
    if leaf is None:
        for net in added.get(key, []):
            driver = net.getFirstOutput().getInst()
            if sinks(net) < fanout_limit and distance(center(driver), point) <= float(env["ECO_CLOCK_REACH_UM"]) * um:
                leaf = net
                break
    if leaf is None:
        driver = None
        for other in others:
            candidate = other.findITerm("CLK").getNet().getFirstOutput().getInst()
            source = next(iterm for iterm in candidate.getITerms() if iterm.isInputSignal()).getNet()
            if not lane(source) and sinks(source) < fanout_limit:
                driver = candidate
                break
        if driver is None:
            sys.exit(f"clock: no leaf and no parent net with room near {inst.getName()}")
        count = sum(len(nets) for nets in added.values())
        buffer = odb.dbInst_create(block, driver.getMaster(), f"eco1_clkleaf_{count}")
        buffer.setLocation(*driver.getLocation())
        buffer.setPlacementStatus("PLACED")
        next(iterm for iterm in buffer.getITerms() if iterm.isInputSignal()).connect(source)
        leaf = odb.dbNet_create(block, f"eco1_clknet_{count}")
        leaf.setSigType("CLOCK")
        next(iterm for iterm in buffer.getITerms() if iterm.isOutputSignal()).connect(leaf)
        added.setdefault(key, []).append(leaf)
    inst.findITerm("CLK").connect(leaf)
    report.append(f"{inst.getName()} {key} {leaf.getName()} {sinks(leaf)} sinks, driver "
                  f"{leaf.getFirstOutput().getInst().getName()}")

# The new leaf buffers' places
leaf_count = sum(len(nets) for nets in added.values())
if leaf_count:
    held = [cell for cell in block.getInsts() if cell.getPlacementStatus() == "PLACED"
            and not cell.getName().startswith("eco1_clkleaf_")]
    for cell in held:
        cell.setPlacementStatus("LOCKED")
    design.evalTclString(f"detailed_placement -max_displacement {env['ECO_MAX_DISPLACEMENT']}")
    for cell in held:
        cell.setPlacementStatus("PLACED")
    design.evalTclString("check_placement -verbose")

with open(f"{build}/reports/eco1_3_clock.txt", "w") as handle:
    handle.write("\n".join(report) + "\n")
    handle.write(f"clock: {len(new_registers)} registers on leaves, {leaf_count} leaf buffers added\n")
print("\n".join(report))
print(f"clock: {len(new_registers)} registers on leaves, {leaf_count} leaf buffers added")
design.writeDb(f"{build}/eco1_3_clock.odb")
