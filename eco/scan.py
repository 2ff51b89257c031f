# ECO 1 scan: the new flops stitched into the release chains
import json
import os
import re
import sys

from openroad import Design, Tech

sys.path.insert(0, os.environ["FLOW"])
import plan

env = os.environ
build = env["BUILD"]
tech = Tech()
design = Design(tech)
design.readDb(f"{build}/eco1_3_clock.odb")
block = design.getBlock()
with open(f"{build}/eco1_1_cones.json") as handle:
    cones = json.load(handle)
scan_flop = env["SCAN_FLOP"]
latch = env["LOCKUP_LATCH"]
chains = int(env["SCAN_CHAINS"])
PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate)")


def next_stop(net):
    """The chain pin that a net reaches through buffers: a flop's SCD, a latch's D or the out gate."""
    found = []
    nets = [net]
    while nets:
        for iterm in nets.pop().getITerms():
            if not iterm.isInputSignal():
                continue
            cell = iterm.getInst()
            master = cell.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if (master.startswith("sg13g2_sdfrbp") and pin == "SCD") or (master == latch and pin == "D") \
                    or (cell.getName().startswith("scan_out_gate_") and pin == "A"):
                found.append(iterm)
            elif PASS_THROUGH.match(master):
                nets.append(cell.findITerm("X").getNet())
    if len(found) != 1:
        sys.exit(f"scan: {net.getName()} reaches {len(found)} chain pins")
    return found[0]


def trace(number):
    """The chain as a list of its flops and latches, from the scan-in pad to the out gate."""
    net = block.findInst(f"u_pad_scan_in_{number}").findITerm("p2c").getNet()
    cells = []
    while True:
        stop = next_stop(net)
        cell = stop.getInst()
        if cell.getName().startswith("scan_out_gate_"):
            return cells
        cells.append(cell)
        net = cell.findITerm("Q").getNet()
        if len(cells) > 10000:
            sys.exit(f"scan: chain {number} does not end")


def clock(cell):
    return plan.clock_tree(cell) if cell.getMaster().getName().startswith("sg13g2_sdfrbp") else None


def center(cell):
    box = cell.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def distance(a, b):
    (ax, ay), (bx, by) = center(a), center(b)
    return abs(ax - bx) + abs(ay - by)


lists = [trace(number) for number in range(chains)]
before = [len(cells) for cells in lists]
new_flops = [block.findInst(name) for name in cones["new_registers"]]
for inst in new_flops:
    if inst.findITerm("SCD").getNet() is not None:
        sys.exit(f"scan: {inst.getName()} is already stitched")

# Units: a synchroniser's new first stage travels with its second stage
units = []
taken = set()
for inst in new_flops:
    if plan.FIRST_STAGE.search(inst.getName()):
        second = next(load.getInst() for load in inst.findITerm("Q").getNet().getITerms()
                      if load.isInputSignal() and load.getMTerm().getName() == "D")
        units.append([inst, second])
        taken.update((inst.getName(), second.getName()))
units += [[inst] for inst in new_flops if inst.getName() not in taken]

# Places
# A unit goes between two flops of its own tree and edge (so no lockup latch), never
# ahead of a chain's first flop, never at its end, never behind a first stage and never
# beside a lane register, where it adds the least wire.
report = []
for unit in units:
    tree = clock(unit[0])
    best = None
    for number, cells in enumerate(lists):
        for index in range(len(cells) - 1):
            before_cell, after_cell = cells[index], cells[index + 1]
            if clock(before_cell) != tree or clock(after_cell) != tree:
                continue
            if plan.FIRST_STAGE.search(before_cell.getName()):
                continue
            if "lane_" in before_cell.getName() or "lane_" in after_cell.getName():
                continue
            cost = distance(before_cell, unit[0]) + distance(unit[-1], after_cell) - distance(before_cell, after_cell)
            if best is None or cost < best[0]:
                best = (cost, number, index)
    if best is None:
        sys.exit(f"scan: no run of {tree} takes {unit[0].getName()}")
    cost, number, index = best
    after_cell = lists[number][index + 1]
    into = next_stop(lists[number][index].findITerm("Q").getNet())
    source = into.getNet()
    into.disconnect()
    for inst in unit:
        inst.findITerm("SCD").connect(source)
        source = inst.findITerm("Q").getNet()
    into.connect(source)
    lists[number][index + 1:index + 1] = unit
    report.append(f"chain {number} position {index + 1}: {' '.join(inst.getName() for inst in unit)} "
                  f"between {lists[number][index].getName()} and {after_cell.getName()}, "
                  f"{'fall' if tree[1] else 'rise'} {tree[0]}, {cost / block.getDbUnitsPerMicron():.1f} um more wire")

# The chains traced again
after = [trace(number) for number in range(chains)]
names = [cell.getName() for cells in after for cell in cells]
problems = []
for inst in new_flops:
    if names.count(inst.getName()) != 1:
        problems.append(f"{inst.getName()} is in the chains {names.count(inst.getName())} times")
new_names = {inst.getName() for inst in new_flops}
for number, cells in enumerate(after):
    if plan.FIRST_STAGE.search(cells[-1].getName()):
        problems.append(f"chain {number} ends on a first stage")
    for first, second in zip(cells, cells[1:]):
        own_pair = first.findITerm("Q").getNet().getName() == second.findITerm("D").getNet().getName()
        if first.getName() in new_names and plan.FIRST_STAGE.search(first.getName()) and not (
                own_pair and first.findITerm("Q").getNet().getName() == second.findITerm("SCD").getNet().getName()):
            problems.append(f"new first stage {first.getName()} is not followed directly by its own second stage")
        if second.getName() in new_names and plan.FIRST_STAGE.search(first.getName()) and not own_pair:
            problems.append(f"new flop {second.getName()} stands behind the first stage {first.getName()}")
        tree_first, tree_second = clock(first), clock(second)
        if (first.getName() in new_names or second.getName() in new_names) and tree_first and tree_second \
                and tree_first != tree_second:
            problems.append(f"chain {number}: {first.getName()} to {second.getName()} changes clock")
report += [f"chain {number}: {before[number]} -> {len(cells)} cells" for number, cells in enumerate(after)]
report += [f"SCAN FAIL: {problem}" for problem in problems]
with open(f"{build}/reports/eco1_4_scan.txt", "w") as handle:
    handle.write("\n".join(report) + "\n")
print("\n".join(report))
if problems:
    sys.exit(1)
design.writeDb(f"{build}/eco1_4_scan.odb")
