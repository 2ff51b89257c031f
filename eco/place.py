# ECO 1 placement: new cells legalized in free sites beside the logic they join
import json
import math
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.environ["FLOW"])
import plan

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clocks import db_clock

env = os.environ
build = env["BUILD"]
tech = Tech()
design = Design(tech)
design.readDb(f"{build}/eco1_1_cones.odb")
block = design.getBlock()
with open(f"{build}/eco1_1_cones.json") as handle:
    cones = json.load(handle)
new_cells = {name: block.findInst(name) for name in cones["origin"]}
fanout_limit = int(env["ECO_FANOUT_LIMIT"])


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def signal_nets(inst):
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and net.getSigType() not in ("POWER", "GROUND", "CLOCK"):
            yield iterm, net


# Registers of each clock tree and edge, lane registers aside
clocked = {}
for inst in block.getInsts():
    if not inst.getMaster().isSequential() or inst.getName() in new_cells or "lane_" in inst.getName():
        continue
    clock = db_clock(inst)
    if clock is not None:
        clocked.setdefault(json.dumps(clock), []).append(inst)
reach = float(env["ECO_CLOCK_REACH_UM"]) * block.getDbUnitsPerMicron()


def clock_anchor(name, point):
    """The nearest register on the new register's own tree and edge."""
    others = clocked.get(json.dumps(cones["clocks"][name]))
    if not others:
        sys.exit(f"place: no register shares the clock of {name}")
    return min((center(other) for other in others), key=lambda xy: abs(xy[0] - point[0]) + abs(xy[1] - point[1]))


# Memories with their halo
halo = float(env["MACRO_HALO"]) * block.getDbUnitsPerMicron()
keep_clear = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        keep_clear.append((box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))


def outside(point):
    """A target inside a memory's halo goes to the nearest edge of it."""
    x, y = point
    for x0, y0, x1, y1 in keep_clear:
        if x0 < x < x1 and y0 < y < y1:
            x, y = min([(x0, y), (x1, y), (x, y0), (x, y1)], key=lambda edge: abs(edge[0] - x) + abs(edge[1] - y))
    return (x, y)


# Targets
# Each new cell starts at the centroid of the placed cells it connects to and of the other
# new cells' current targets, settled over a few rounds. On a wide net only the driver
# counts, so that a reset or enable tree does not pull the cell into its middle. A
# synchroniser's first stage stands at its second stage and pulls nothing, so that the
# crossing wire runs from the sending domain's logic to the synchroniser. A new register
# further than a leaf cluster's reach from every register of its own tree and edge stands
# at the nearest of them instead, so that it can join that register's leaf (the DCO and
# the falling MON_CLK registers are few). A target inside a memory's halo moves to its
# nearest edge: the port A data muxes, between pair registers south of u_moncap and the
# capture state north of it, were otherwise legalized north of the memory, and their nets
# to the pins on its south edge ran 1.3 to 1.5 mm round it.
targets = {}
for _ in range(100):
    moved = 0.0
    for name, inst in new_cells.items():
        xs, ys = [], []
        for iterm, net in signal_nets(inst):
            pins = list(net.getITerms())
            if len(pins) > 12:
                pins = [pin for pin in pins if pin.isOutputSignal()]
            for other in pins:
                cell = other.getInst()
                if cell.getName() == name or plan.FIRST_STAGE.search(cell.getName()):
                    continue
                if cell.getName() in new_cells:
                    if cell.getName() in targets:
                        xs.append(targets[cell.getName()][0])
                        ys.append(targets[cell.getName()][1])
                elif cell.isPlaced():
                    x, y = center(cell)
                    xs.append(x)
                    ys.append(y)
        if xs:
            point = (sum(xs) / len(xs), sum(ys) / len(ys))
            if name in cones["clocks"]:
                anchor = clock_anchor(name, point)
                if abs(anchor[0] - point[0]) + abs(anchor[1] - point[1]) > reach:
                    point = anchor
            point = outside(point)
            if name in targets:
                moved = max(moved, abs(point[0] - targets[name][0]) + abs(point[1] - targets[name][1]))
            else:
                moved = math.inf
            targets[name] = point
    if moved < 1000:
        break
for name, inst in new_cells.items():
    if plan.FIRST_STAGE.search(name):
        second = next(load.getInst().getName() for load in inst.findITerm("Q").getNet().getITerms()
                      if load.isInputSignal())
        targets[name] = targets[second]
missing = [name for name in new_cells if name not in targets]
if missing:
    sys.exit(f"place: no target for {missing}")

# Legalisation with every existing cell held
for name, inst in new_cells.items():
    x, y = targets[name]
    inst.setLocation(int(x - inst.getMaster().getWidth() / 2), int(y - inst.getMaster().getHeight() / 2))
    inst.setPlacementStatus("PLACED")
held = []
for inst in block.getInsts():
    if inst.getName() not in new_cells and inst.getPlacementStatus() == "PLACED":
        inst.setPlacementStatus("LOCKED")
        held.append(inst)
before = {inst.getName(): inst.getLocation() for inst in held}
design.evalTclString(f"detailed_placement -max_displacement {env['ECO_MAX_DISPLACEMENT']}")
for inst in held:
    inst.setPlacementStatus("PLACED")
moved_cells = [name for name, location in before.items() if block.findInst(name).getLocation() != location]
if moved_cells:
    sys.exit(f"place: {len(moved_cells)} existing cells moved, first {moved_cells[0]}")
design.evalTclString("check_placement -verbose")


# Reused nets, now from the nearest pin with room
# The cones stage took a net that an unchanged register pin or a buffer already carries;
# any pin of the same list carries the same logic, so each new load takes the nearest one
# whose net stays under the fanout limit.
def room(net):
    return sum(1 for iterm in net.getITerms() if iterm.isInputSignal()) < fanout_limit


def nearest(point, nets):
    def distance(net):
        driver = net.getFirstOutput()
        x, y = center(driver.getInst()) if driver is not None else point
        return abs(x - point[0]) + abs(y - point[1])
    open_nets = [net for net in nets if room(net)]
    return min(open_nets or nets, key=distance)


rechosen = 0
for chosen, pins in cones["choices"].items():
    candidates = []
    for pin in pins:
        inst_name, pin_name = pin.rsplit("/", 1)
        net = block.findInst(inst_name).findITerm(pin_name).getNet()
        if net is not None and net.getName() not in [other.getName() for other in candidates]:
            candidates.append(net)
    net = block.findNet(chosen)
    for iterm in list(net.getITerms()):
        if not iterm.isInputSignal() or iterm.getInst().getName() not in new_cells:
            continue
        iterm.disconnect()
        target = nearest(center(iterm.getInst()), candidates)
        iterm.connect(target)
        rechosen += target.getName() != chosen


# Scan enable from the nearest flop's enable net that the scan_en pad feeds through buffers
def from_scan_en(net):
    for _ in range(16):
        driver = net.getFirstOutput()
        if driver is None:
            return False
        cell = driver.getInst()
        if cell.getName() == "u_pad_scan_en":
            return True
        if not cell.getMaster().getName().startswith("sg13g2_buf_"):
            return False
        net = cell.findITerm("A").getNet()
    return False


enables = {}
for inst in block.getInsts():
    if inst.getMaster().getName() == env["SCAN_FLOP"] and inst.getName() not in new_cells:
        net = inst.findITerm("SCE").getNet()
        if net is not None and net.getName() not in enables and inst.getGroup() is None:
            enables[net.getName()] = net
enables = [net for net in enables.values() if from_scan_en(net)]
for name in cones["new_registers"]:
    inst = new_cells[name]
    inst.findITerm("SCE").connect(nearest(center(inst), enables))

# Report
um = block.getDbUnitsPerMicron()
with open(f"{build}/reports/eco1_2_place.txt", "w") as report:
    distances = []
    for name, inst in sorted(new_cells.items()):
        x, y = center(inst)
        distance = (abs(x - targets[name][0]) + abs(y - targets[name][1])) / um
        distances.append(distance)
        report.write(f"{name} {x / um:.2f} {y / um:.2f} {distance:.2f}\n")
    line = (f"place: {len(new_cells)} new cells legalized, {len(held)} existing cells held, none moved; "
            f"distance to target mean {sum(distances) / len(distances):.1f} um, max {max(distances):.1f} um; "
            f"{rechosen} loads moved to a nearer equivalent net")
    report.write(line + "\n")
    print(line)
design.writeDb(f"{build}/eco1_2_place.odb")
