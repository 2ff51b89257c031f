# Spare-cell table of a database: each group's place, region, cells, ties and clearance
import math
import os
import re
import sys
import textwrap
from collections import Counter, defaultdict

import odb
from openroad import Design, Tech

GROUP_CELLS = Counter({
    "sg13g2_inv_1": 2, "sg13g2_nand2_1": 1, "sg13g2_nor2_1": 1, "sg13g2_a21oi_1": 1, "sg13g2_o21ai_1": 1,
    "sg13g2_mux2_1": 1, "sg13g2_buf_1": 1, "sg13g2_sdfrbp_1": 1, "sg13g2_tielo": 1, "sg13g2_tiehi": 1,
})
TIE_LOW = "sg13g2_tielo"
TIE_HIGH = "sg13g2_tiehi"
REGIONS = [(re.compile(r"^core\d*$"), "CORE_CLK"), (re.compile(r"^dco$"), "DCO"),
           (re.compile(r"^mon$"), "MON_CLK"), (re.compile(r"^spi$"), "SCK")]
DCO_CLEARANCE_UM = 60.0

# Cells that pass a clock on
CLOCK_PASS = re.compile(r"^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)")
CLOCK_GATE = re.compile(r"^sg13g2_(slgcp|lgcp)")
CLOCK_MUX = re.compile(r"^sg13g2_mux2")
LANE_SPINE = re.compile(r"^lane_[ab]_spine_|_spine_inv$")

database = os.environ.get("SPARE_DB", "")
output = os.environ.get("SPARE_OUT", "")
if not database or not os.path.exists(database):
    sys.exit(f"SPARE FAIL: no database '{database}' (SPARE_DB)")
if not output:
    sys.exit("SPARE FAIL: no table named (SPARE_OUT)")
if os.path.exists(output):
    os.remove(output)
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
um = block.getDbUnitsPerMicron()


def box_of(shape):
    box = shape.getBBox() if hasattr(shape, "getBBox") else shape
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def gap(first, second):
    dx = max(first[0] - second[2], second[0] - first[2], 0)
    dy = max(first[1] - second[3], second[1] - first[3], 0)
    return math.hypot(dx, dy) / um


def signal_pins(inst, direction):
    return [iterm for iterm in inst.getITerms()
            if iterm.getMTerm().getSigType() not in ("POWER", "GROUND")
            and iterm.getMTerm().getIoType() == direction]


def net_boxes(net):
    """Pin boxes and routed shapes of a net."""
    boxes = [box_of(iterm) for iterm in net.getITerms()]
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                boxes.append(box_of(shape.shape.getBox()))
    return boxes


# Groups
groups = defaultdict(list)
for inst in block.getInsts():
    name = inst.getName()
    if name.startswith("spare_"):
        groups[name[len("spare_"):].split("_")[0]].append(inst)
if not groups:
    sys.exit(f"SPARE FAIL: no spare_* cells in {database}")

# Cells on the DCO tree's nets, traced from the dco pad, and the lane spines
pad = block.findInst("u_pad_dco")
if pad is None or pad.findITerm("p2c").getNet() is None:
    sys.exit(f"SPARE FAIL: {database} has no core-side net on u_pad_dco")
tree = {}
visited = set()
pending = [pad.findITerm("p2c").getNet()]
while pending:
    net = pending.pop()
    if net.getId() in visited:
        continue
    visited.add(net.getId())
    for iterm in net.getITerms():
        inst = iterm.getInst()
        tree[inst.getName()] = box_of(inst)
        if iterm.isOutputSignal():
            continue
        master = inst.getMaster().getName()
        pin = iterm.getMTerm().getName()
        if (CLOCK_PASS.match(master) and pin == "A" or CLOCK_GATE.match(master) and pin == "CLK"
                or CLOCK_MUX.match(master) and pin in ("A0", "A1")):
            for following in signal_pins(inst, "OUTPUT"):
                if following.getNet() is not None:
                    pending.append(following.getNet())
spines = {inst.getName(): box_of(inst) for inst in block.getInsts() if LANE_SPINE.search(inst.getName())}
if not spines:
    sys.exit(f"SPARE FAIL: {database} has no lane spine cells (lane_*_spine_*)")


def nearest(shapes, targets):
    best = (math.inf, "")
    for shape in shapes:
        for name, box in targets.items():
            distance = gap(shape, box)
            if distance < best[0]:
                best = (distance, name)
    return best


# One row for each group
failures = []
rows = []
for group in sorted(groups):
    members = groups[group]
    problems = []
    region = next((clock for pattern, clock in REGIONS if pattern.match(group)), None)
    if region is None:
        problems.append("its name gives no clock domain region (core*, dco, mon or spi)")

    masters = Counter(inst.getMaster().getName() for inst in members)
    for master, count in sorted((GROUP_CELLS - masters).items()):
        problems.append(f"it lacks {count} {master}")
    ties = {inst.getName(): inst.getMaster().getName() for inst in members
            if inst.getMaster().getName() in (TIE_LOW, TIE_HIGH)}

    # Inputs on the group's tie nets
    # Gate inputs may take either tie, because a group has more of them than one tie cell's
    # fanout limit of eight allows. The flop is held in reset with its clock, data and scan pins low.
    open_inputs = []
    for inst in members:
        if inst.getName() in ties:
            continue
        flop = inst.getMaster().getName().startswith("sg13g2_sdfrbp")
        for iterm in signal_pins(inst, "INPUT"):
            pin = f"{inst.getName()}/{iterm.getMTerm().getName()}"
            if not flop:
                wanted = (TIE_LOW, TIE_HIGH)
            elif iterm.getMTerm().getName() == "RESET_B":
                wanted = (TIE_HIGH,)
            else:
                wanted = (TIE_LOW,)
            net = iterm.getNet()
            if net is None:
                open_inputs.append(f"{pin} is open")
                continue
            drivers = [driver.getInst().getName() for driver in net.getITerms() if driver.isOutputSignal()]
            drivers += [f"port {port.getName()}" for port in net.getBTerms()]
            if len(drivers) != 1 or ties.get(drivers[0]) not in wanted:
                open_inputs.append(f"{pin} is on {net.getName()}, driven by {', '.join(drivers) or 'nothing'},"
                                   f" not by the group's {' or '.join(wanted)}")
    if open_inputs:
        problems.append(f"{len(open_inputs)} input{'s' if len(open_inputs) > 1 else ''} not tied, "
                        f"first {open_inputs[0]}")

    # Outputs open
    loaded = []
    for inst in members:
        if inst.getName() in ties:
            continue
        for iterm in signal_pins(inst, "OUTPUT"):
            net = iterm.getNet()
            if net is None:
                continue
            loads = [f"{other.getInst().getName()}/{other.getMTerm().getName()}" for other in net.getITerms()
                     if other != iterm]
            loads += [f"port {port.getName()}" for port in net.getBTerms()]
            if loads:
                loaded.append(f"{inst.getName()}/{iterm.getMTerm().getName()} drives {loads[0]}")
    if loaded:
        problems.append(f"{len(loaded)} output{'s' if len(loaded) > 1 else ''} loaded, first {loaded[0]}")

    # Place and clearance
    boxes = [box_of(inst) for inst in members]
    tie_nets = {pin.getNet().getName(): pin.getNet() for inst in members if inst.getName() in ties
                for pin in signal_pins(inst, "OUTPUT") if pin.getNet() is not None}
    shapes = boxes + [box for net in tie_nets.values() for box in net_boxes(net)]
    centre_x = (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2 / um
    centre_y = (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2 / um
    tree_distance, tree_cell = nearest(shapes, tree)
    spine_distance, spine_cell = nearest(shapes, spines)
    if region == "DCO":
        for distance, cell, what in ((tree_distance, tree_cell, "DCO tree cell"),
                                     (spine_distance, spine_cell, "lane spine cell")):
            if distance < DCO_CLEARANCE_UM:
                problems.append(f"it stands {distance:.1f} um from the {what} {cell}, "
                                f"under {DCO_CLEARANCE_UM:.0f} um")

    contents = ", ".join(f"{masters[master]} {master.replace('sg13g2_', '')}"
                         for master in list(GROUP_CELLS) + sorted(set(masters) - set(GROUP_CELLS))
                         if masters[master])
    rows.append([group, f"{centre_x:.1f}, {centre_y:.1f}", region or "unknown", contents,
                 "no" if open_inputs else "yes", "no" if loaded else "yes",
                 f"{tree_distance:.1f}", f"{spine_distance:.1f}", "fail" if problems else "pass"])
    print(f"spare {group}: {len(members)} cells at ({centre_x:.1f}, {centre_y:.1f}) um, {region or 'no region'}, "
          f"tie nets {', '.join(sorted(tie_nets)) or 'none'}; nearest DCO tree cell {tree_cell} "
          f"{tree_distance:.1f} um, nearest lane spine cell {spine_cell} {spine_distance:.1f} um")
    failures += [f"group {group}: {problem}" for problem in problems]

# Table
header = ["Group", "Place (um)", "Region", "Cells", "Inputs tied", "No output loaded", "DCO tree (um)",
          "Lane spine (um)", "Result"]
widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
rule = "  ".join("=" * width for width in widths)
lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
lines.append(rule)
regions_used = {row[2] for row in rows}
missing_regions = [clock for _, clock in REGIONS if clock not in regions_used]

summary = (f"{len(groups)} groups of spare cells in {os.path.basename(database)}. The place is the centre of "
           "the group's bounding box. Every input must be driven by a tie cell of its group (the flop's RESET_B "
           "by the tie-high, its clock, data and scan pins by a tie-low), and every output must be open. The DCO "
           "tree and lane spine columns give the clearance of the group's cells and tie nets from the nearest cell "
           "on a DCO clock net and from the nearest lane spine cell. The DCO group must keep "
           f"{DCO_CLEARANCE_UM:.0f} um or more from both.")
with open(output, "w") as handle:
    run = os.environ.get("SPARE_RUN")
    source = f"{os.path.basename(database)} ({run})" if run else os.path.basename(database)
    handle.write(f".. Generated by eco/spare_table.py from {source}. Do not edit.\n\n")
    handle.write("Spare cells\n===========\n\n")
    handle.write(textwrap.fill(summary, width=100) + "\n\n")
    handle.write("\n".join(lines) + "\n")
    if missing_regions:
        handle.write(f"\nNo group stands in the {', '.join(missing_regions)} region.\n")
    if failures:
        handle.write("\nFailures:\n\n" + "".join(f"- {message}\n" for message in failures))

print("\n".join(lines))
if missing_regions:
    print(f"note: no group in the {', '.join(missing_regions)} region")
for message in failures:
    print(f"SPARE FAIL: {message}")
if failures:
    sys.exit(1)
print(f"spare table: {len(groups)} groups, every input tied, no output loaded, "
      f"the DCO group {DCO_CLEARANCE_UM:.0f} um or more from the DCO tree and lane spines ({output})")
