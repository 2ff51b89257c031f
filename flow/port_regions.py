# Port registers fenced by their pads: lane launch north and east, ADC capture south
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import plan

build = os.environ["BUILD"]
tech = Tech()
design = Design(tech)
design.readDb(f"{build}/2_5_pdn.odb")
design.evalTclString("source $::env(FLOW)/liberty.tcl")
block = design.getBlock()
db = design.getDb()
um = block.getDbUnitsPerMicron()
core_box = block.getCoreArea()
core = tuple(value / um for value in (core_box.xMin(), core_box.yMin(), core_box.xMax(), core_box.yMax()))

# Ties next to their loads
# Synthesis leaves a single tie cell of each kind for the whole chip. Its net then crosses
# the die with a slew of several ns, and the timer carries that slew into every gate on it,
# the lane data gates too. One tie per load keeps the constants local. The revision bits' tie
# pairs stay as they are, the idle cell of each pair too (dont_touch, which the repair passes by),
# so that a metal-only change can move a bit to the other cell.
for inst in block.getInsts():
    if ".u_bit.u_" in inst.getName():
        inst.setDoNotTouch(True)
        for iterm in inst.getITerms():
            if iterm.getNet() is not None and iterm.getNet().getSigType() == "SIGNAL":
                iterm.getNet().setDoNotTouch(True)
design.evalTclString("repair_tie_fanout sg13g2_tiehi/L_HI")
design.evalTclString("repair_tie_fanout sg13g2_tielo/L_LO")


def driver(net):
    return next((iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()), None)


def loads(net):
    return [iterm.getInst() for iterm in net.getITerms() if iterm.isInputSignal()]


def is_pad(inst):
    return inst.getMaster().getName().startswith(plan.PAD_PREFIX)


def launch_cells(pad):
    """The registers behind an output pad and the gates between them and the pad. A gate
    before them joins only if it drives nothing else (the data gates' own tie cells)."""
    net = pad.findITerm("c2p").getNet()
    found = []
    todo = [driver(net)] if net is not None else []
    while todo:
        inst = todo.pop()
        if inst is None or is_pad(inst) or inst.getName() in [i.getName() for i in found]:
            continue
        found.append(inst)
        if inst.getMaster().isSequential():
            continue
        for iterm in inst.getITerms():
            if not iterm.isInputSignal() or iterm.getNet() is None:
                continue
            source = driver(iterm.getNet())
            if source is None:
                continue
            names = {i.getName() for i in found}
            if source.getMaster().isSequential() or all(load.getName() in names for load in loads(iterm.getNet())):
                todo.append(source)
    return found


def capture_cells(pad):
    """The registers that an input pad feeds, through buffers and inverters only."""
    found, nets = [], [pad.findITerm("p2c").getNet()]
    while nets:
        net = nets.pop()
        if net is None:
            continue
        for inst in loads(net):
            if is_pad(inst) or inst.getName() in [i.getName() for i in found]:
                continue
            master = inst.getMaster().getName()
            if inst.getMaster().isSequential():
                found.append(inst)
            elif master.startswith(("sg13g2_buf_", "sg13g2_inv_")):
                found.append(inst)
                nets.extend(iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal())
    return found


# Fence geometry
# A fence is a few rows deep at the core edge facing its pad, centred on the pad's core-side
# pin and clamped into the core, well inside the strip that the macros leave free.
width = plan.snap(plan.setting("PORT_FENCE_WIDTH"), plan.SITE_WIDTH)
depth = plan.setting("PORT_FENCE_ROWS", int) * plan.ROW_HEIGHT
strip = plan.setting("EDGE_STRIP")
if depth > strip:
    sys.exit(f"port_regions: fences of {depth:.2f} um are deeper than the {strip:.0f} um edge strip")


def fence(side, centre):
    x0, y0, x1, y1 = core
    if side in ("north", "south"):
        left = min(max(centre - width / 2, x0), x1 - width)
        left = x0 + plan.snap(left - x0, plan.SITE_WIDTH)
        bottom = y1 - depth if side == "north" else y0
        return (left, bottom, left + width, bottom + depth)
    bottom = min(max(centre - depth / 2, y0), y1 - depth)
    bottom = y0 + plan.snap(bottom - y0, plan.ROW_HEIGHT)
    left = x1 - width if side == "east" else x0
    return (left, bottom, left + width, bottom + depth)


def pin_centre(iterm, side):
    box = iterm.getBBox()
    return (box.xMin() + box.xMax()) / 2 / um if side in ("north", "south") else (box.yMin() + box.yMax()) / 2 / um


def add_pad_driver(pad):
    """A buffer of its own between an output pad and the gate that drove it."""
    iterm = pad.findITerm("c2p")
    net = iterm.getNet()
    name = f"{pad.getName()}_drive"
    buffer = odb.dbInst_create(block, db.findMaster(os.environ["PAD_DRIVER"]), name)
    output = odb.dbNet_create(block, f"{name}_net")
    iterm.disconnect()
    iterm.connect(output)
    buffer.findITerm("A").connect(net)
    buffer.findITerm("X").connect(output)


# Port registers by query
pads = sorted((inst for inst in block.getInsts() if is_pad(inst)), key=lambda inst: inst.getName())
lane_pads = [pad for pad in pads if plan.pad_key(pad.getName())[0] in ("lane_a_ck", "lane_a_d", "lane_b_ck", "lane_b_d")]
capture_pads = [pad for pad in pads if plan.pad_key(pad.getName())[0] == "mon_d"]
if len(lane_pads) != 26 or len(capture_pads) != 12:
    sys.exit(f"port_regions: found {len(lane_pads)} lane pads and {len(capture_pads)} mon_d pads, the top has 26 and 12")

# Lane pad drivers
# The 30 mA pad's rising delay grows by about 0.3 ns at the slow corner as its input edge
# slows from 0.02 to 0.64 ns, while its falling delay hardly moves. A lane gate driving the
# pad directly would so skew rise against fall. Every lane pad, clock and data alike, gets
# the same strong buffer, which stands in the pad's fence with the registers.
for pad in lane_pads:
    add_pad_driver(pad)

fences = []
for pad in lane_pads + capture_pads:
    side = plan.pad_side(pad.getName())
    if pad in lane_pads:
        cells, pin = launch_cells(pad), pad.findITerm("c2p")
    else:
        cells, pin = capture_cells(pad), pad.findITerm("p2c")
    registers = [cell for cell in cells if cell.getMaster().isSequential()]
    if not registers:
        sys.exit(f"port_regions: no register found at {pad.getName()}")
    fences.append((pad.getName(), side, fence(side, pin_centre(pin, side)), cells))

# Fences clear of each other, the keep-out and the macro halos
keepout = plan.keepout_box(core, plan.setting("KEEPOUT_RATIO"))
halo = plan.setting("MACRO_HALO")
blocked = [("keep-out", keepout)]
for inst in block.getInsts():
    if inst.getMaster().isBlock() and not is_pad(inst):
        box = inst.getBBox()
        blocked.append((inst.getName(), (box.xMin() / um - halo, box.yMin() / um - halo,
                                         box.xMax() / um + halo, box.yMax() / um + halo)))


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


for index, (name, side, box, cells) in enumerate(fences):
    for other, area in blocked + [(f[0], f[2]) for f in fences[:index]]:
        if overlaps(box, area):
            sys.exit(f"port_regions: the fence of {name} {box} overlaps {other}")

# Regions and groups
for name, side, box, cells in fences:
    region = odb.dbRegion_create(block, f"fence_{name}")
    region.setRegionType("EXCLUSIVE")
    odb.dbBox_create(region, *(int(round(value * um)) for value in box))
    group = odb.dbGroup_create(region, f"group_{name}")
    for cell in cells:
        group.addInst(cell)
    print(f"port_regions: {name} ({side}) at {tuple(round(v, 2) for v in box)}: "
          + ", ".join(cell.getName() for cell in cells))

print(f"port_regions: {len(fences)} fences of {width:.2f} by {depth:.2f} um")
design.evalTclString("global_connect")
design.writeDb(f"{build}/2_6_regions.odb")
