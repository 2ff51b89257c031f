# Spare groups: gates and a scan flop with tied inputs and open outputs, for metal-only fixes
import math
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clocks import db_clock
from free_sites import FreeSites

env = os.environ
build = env["BUILD"]
tech = Tech()
design = Design(tech)
stage_from = env.get("SPARES_FROM", "eco2_5_shift")
stage_to = env.get("SPARES_TO", "eco2_5_spares")
design.readDb(f"{build}/{stage_from}.odb")
block = design.getBlock()
db = design.getDb()
um = block.getDbUnitsPerMicron()

# Clock domains by the cell that starts their tree
ROOTS = {
    "core": "u_pad_core_clk",
    "dco": "u_core.u_clock_reset.u_dco_mux.u_cell",
    "mon": "u_core.u_clock_reset.u_mon_mux.u_cell",
    "spi": "u_core.u_clock_reset.u_sck_mux.u_cell",
}
groups = env["SPARE_GROUPS"].split()
cells = env["SPARE_CELLS"].split()
clearance = float(env["SPARE_CLOCK_CLEARANCE_UM"]) * um
fanout_limit = 8


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


registers = {domain: [] for domain in ROOTS}
for inst in block.getInsts():
    if inst.getMaster().getName().startswith(("sg13g2_sdf", "sg13g2_df")):
        clock = db_clock(inst)
        for domain, root in ROOTS.items():
            if clock is not None and clock[0] == root:
                registers[domain].append(center(inst))
for domain, points in registers.items():
    if not points:
        sys.exit(f"spares: no register of the {domain} clock")

# DCO tree: every cell on a net of the tree, traced from the dco pad through buffers, clock
# gates and the clock mux, and the lane spines
CLOCK_PASS = re.compile(r"^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)")
dco_tree = {}
pending = [block.findInst("u_pad_dco").findITerm("p2c").getNet()]
visited = set()
while pending:
    net = pending.pop()
    if net is None or net.getName() in visited:
        continue
    visited.add(net.getName())
    for iterm in net.getITerms():
        inst = iterm.getInst()
        dco_tree[inst.getName()] = inst
        master = inst.getMaster().getName()
        pin = iterm.getMTerm().getName()
        if iterm.isInputSignal() and (CLOCK_PASS.match(master) and pin == "A" or master.startswith(("sg13g2_slgcp", "sg13g2_lgcp"))
                                      and pin == "CLK" or master.startswith("sg13g2_mux2") and pin in ("A0", "A1")):
            pending += [out.getNet() for out in inst.getITerms() if out.isOutputSignal()]
dco_tree.update({inst.getName(): inst for inst in block.getInsts() if re.search(r"^lane_[ab]_spine_|_spine_inv$", inst.getName())})
dco_tree = list(dco_tree.values())
dco_boxes = [inst.getBBox() for inst in dco_tree]
print(f"spares: {len(dco_tree)} DCO tree and lane spine cells")


def clock_distance(x0, y0, x1, y1):
    """Gap between a box and the nearest DCO tree cell."""
    best = math.inf
    for box in dco_boxes:
        dx = max(box.xMin() - x1, x0 - box.xMax(), 0)
        dy = max(box.yMin() - y1, y0 - box.yMax(), 0)
        best = min(best, math.hypot(dx, dy))
    return best


sites = FreeSites(block, float(env["MACRO_HALO"]), env["FILL_CELLS"].split())
core = block.getCoreArea()
group_span = 60 * um


# Every group keeps the DCO group's clearance from the DCO tree: DCO skew has 6 ps of room.
def allowed(point, domain):
    x, y = point
    if not (core.xMin() + group_span < x < core.xMax() - group_span and core.yMin() + group_span < y < core.yMax() - group_span):
        return False
    for x0, y0, x1, y1 in sites.keep_clear:
        if x0 - group_span / 2 < x < x1 + group_span / 2 and y0 - group_span / 2 < y < y1 + group_span / 2:
            return False
    # The cells can spill a few um past the span where sites are taken, so the span's box is held
    # 10 um further off: a trial with smaller tree leaves put the DCO group 59.8 um from the tree.
    if clock_distance(x - group_span / 2, y - group_span / 2, x + group_span / 2, y + group_span / 2) < clearance + 10 * um:
        return False
    return True


def settle(point, domain):
    """The allowed point nearest the wanted one, on a 5 um grid."""
    step = 5 * um
    for radius in range(0, 400):
        ring = []
        for i in range(-radius, radius + 1):
            for j in (-radius, radius):
                ring += [(point[0] + i * step, point[1] + j * step), (point[0] + j * step, point[1] + i * step)]
        ring = [candidate for candidate in ring if allowed(candidate, domain)]
        if ring:
            return min(ring, key=lambda candidate: math.hypot(candidate[0] - point[0], candidate[1] - point[1]))
    sys.exit(f"spares: no room for a {domain} group near ({point[0] / um:.0f}, {point[1] / um:.0f})")


# Targets
# One group at the centre of each small domain's registers, and the core groups at the centres
# of a k-means split of the core registers, so that they follow the datapath's density.
def kmeans(points, count):
    ordered = sorted(points, key=lambda point: point[0] + point[1])
    centres = [ordered[(2 * index + 1) * len(ordered) // (2 * count)] for index in range(count)]
    for _ in range(50):
        clusters = [[] for _ in centres]
        for point in points:
            nearest = min(range(count), key=lambda index: (point[0] - centres[index][0]) ** 2 + (point[1] - centres[index][1]) ** 2)
            clusters[nearest].append(point)
        centres = [(sum(p[0] for p in cluster) / len(cluster), sum(p[1] for p in cluster) / len(cluster))
                   if cluster else centre for cluster, centre in zip(clusters, centres)]
    return centres


core_groups = [group for group in groups if re.sub(r"\d+$", "", group) == "core"]
targets = {}
for group, point in zip(core_groups, kmeans(registers["core"], len(core_groups)) if core_groups else []):
    targets[group] = settle(point, "core")
for group in groups:
    domain = re.sub(r"\d+$", "", group)
    if domain not in ROOTS:
        sys.exit(f"spares: group {group} names no clock domain")
    if group not in targets:
        points = registers[domain]
        targets[group] = settle((sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)), domain)


# Cells and their ties
# A tie drives at most eight pins (Liberty's fanout limit), so a group's tie-low takes the
# flop's pins first, the tie-high its reset and the next gate pins, and a second tie-low the rest.
def add(name, master):
    inst = odb.dbInst_create(block, db.findMaster(master), name)
    if inst is None:
        sys.exit(f"spares: {name} exists")
    return inst


report = open(f"{build}/reports/{stage_to}.txt", "w")
area = 0
for group in groups:
    x, y = targets[group]
    prefix = f"spare_{group}"
    used = {}
    insts = []
    for master in cells:
        base = master.replace("sg13g2_", "").replace("_1", "").replace("sdfrbp", "flop")
        used[base] = used.get(base, 0) + 1
        name = f"{prefix}_{base}" if cells.count(master) == 1 else f"{prefix}_{base}_{used[base] - 1}"
        insts.append(add(name, master))
    ties = {"high": add(f"{prefix}_tiehi", "sg13g2_tiehi"), "low_0": add(f"{prefix}_tielo_0", "sg13g2_tielo")}
    nets = {"high": odb.dbNet_create(block, f"{prefix}_high"), "low_0": odb.dbNet_create(block, f"{prefix}_low_0")}
    ties["high"].findITerm("L_HI").connect(nets["high"])
    ties["low_0"].findITerm("L_LO").connect(nets["low_0"])
    loads = {"high": 0, "low_0": 0}

    def tie(iterm, level):
        if level == "low" and loads["low_0"] >= fanout_limit and loads["high"] < fanout_limit:
            level = "high"
        elif level == "low":
            level = "low_0" if loads["low_0"] < fanout_limit else "low_1"
        if level == "low_1" and level not in ties:
            ties[level] = add(f"{prefix}_tielo_1", "sg13g2_tielo")
            nets[level] = odb.dbNet_create(block, f"{prefix}_low_1")
            ties[level].findITerm("L_LO").connect(nets[level])
            loads[level] = 0
        iterm.connect(nets[level])
        loads[level] += 1

    for inst in insts:
        for iterm in inst.getITerms():
            if iterm.isInputSignal() and iterm.getMTerm().getName() == "RESET_B":
                tie(iterm, "high")
    for inst in insts:
        for iterm in inst.getITerms():
            if iterm.isInputSignal() and iterm.getMTerm().getName() != "RESET_B":
                tie(iterm, "low")
    if max(loads.values()) > fanout_limit:
        sys.exit(f"spares: a tie of {group} drives {max(loads.values())} pins")

    # Flop first, then the ties and gates around it
    boxes = []
    for inst in insts[:1] + list(ties.values()) + insts[1:]:
        left, row_y, width = sites.place(inst, x, y)
        boxes.append((left, row_y, left + inst.getMaster().getWidth(), row_y + inst.getMaster().getHeight()))
        area += inst.getMaster().getWidth() * inst.getMaster().getHeight()
    x0, y0 = min(box[0] for box in boxes), min(box[1] for box in boxes)
    x1, y1 = max(box[2] for box in boxes), max(box[3] for box in boxes)
    distance = clock_distance(x0, y0, x1, y1)
    for box in boxes:
        if any(sites.inside_keep_clear(px, py) for px, py in ((box[0], box[1]), (box[2], box[3]))):
            sys.exit(f"spares: a cell of {group} stands in a macro halo or the keep-out")
    line = (f"{group}: {len(insts) + len(ties)} cells in ({x0 / um:.1f}, {y0 / um:.1f}) to ({x1 / um:.1f}, {y1 / um:.1f}), "
            f"{distance / um:.1f} um from the DCO tree, ties {', '.join(f'{key} {value}' for key, value in loads.items())}")
    print(f"spares: {line}")
    report.write(line + "\n")
    if distance < clearance:
        sys.exit(f"spares: group {group} stands {distance / um:.1f} um from the DCO tree")
line = f"spares: {len(groups)} groups, {area / um / um:.1f} um2"
print(line)
report.write(line + "\n")
report.close()

# Supplies first: global_connect passes dont_touch cells by, which left the flow's spares off
# the grid (release 1.5, sign-off's grid check)
design.evalTclString("global_connect")

# In the flow the spares go in before routing and its repairs, so they are held from here on
if env.get("SPARES_HOLD") == "1":
    for item in [inst for inst in block.getInsts() if inst.getName().startswith("spare_")] + \
            [net for net in block.getNets() if net.getName().startswith("spare_")]:
        item.setDoNotTouch(True)

design.evalTclString("check_placement -verbose")
design.writeDb(f"{build}/{stage_to}.odb")
