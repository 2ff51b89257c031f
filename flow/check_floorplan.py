# Holds the placed design and the flow settings to the floorplan and scan targets
import os
import re
import sys

from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import plan

database = os.environ["CHECK_DB"]
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
db = design.getDb()
um = block.getDbUnitsPerMicron()
failures = []


def fail(message):
    failures.append(message)


def microns(box):
    return tuple(value / um for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def same(a, b):
    return all(abs(x - y) < 0.01 for x, y in zip(a, b))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


core = microns(block.getCoreArea())
die = microns(block.getDieArea())
keepout = plan.keepout_box(core, plan.setting("KEEPOUT_RATIO"))
halo = plan.setting("MACRO_HALO")
strip = plan.setting("EDGE_STRIP")

# Outline
if abs((core[2] - core[0]) - (core[3] - core[1])) > plan.ROW_HEIGHT:
    fail(f"core is not square: {core[2] - core[0]:.2f} by {core[3] - core[1]:.2f} um")

# Utilization: cells and macros over the core less the keep-out
ring = ("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner")
cells = macros = 0.0
pads, blocks = {}, {}
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / um / um
    if master.getName().startswith(plan.PAD_PREFIX):
        pads[inst.getName()] = inst
    elif master.getName().startswith(ring):
        continue
    elif master.isBlock():
        macros += area
        blocks[inst.getName()] = inst
    elif not master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
        cells += area
    if not inst.isPlaced():
        fail(f"{inst.getName()} is not placed")
utilization = (cells + macros) / plan.usable_area(core, plan.setting("KEEPOUT_RATIO"))
if utilization > plan.setting("UTILIZATION") + 1e-4:
    fail(f"utilization {utilization:.1%} is over the {plan.setting('UTILIZATION'):.0%} target")

# Keep-out: no cell, a placement blockage and obstructions on every signal layer
for inst in block.getInsts():
    if overlaps(microns(inst.getBBox()), keepout) and not inst.getMaster().getName().startswith(ring):
        fail(f"{inst.getName()} lies in the keep-out {keepout}")
if not any(same(microns(b.getBBox()), keepout) for b in block.getBlockages()):
    fail("the keep-out has no placement blockage")
obstructed = {o.getBBox().getTechLayer().getName() for o in block.getObstructions()
              if same(microns(o.getBBox()), keepout)}
for layer in (f"Metal{k}" for k in range(1, 6)):
    if layer not in obstructed:
        fail(f"the keep-out has no routing obstruction on {layer}")

# Pads and pins on their sides
def edge_of(box):
    x0, y0, x1, y1 = box
    distances = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
    return min(distances, key=distances.get)

try:
    orders = plan.side_orders(pads)
except ValueError as error:
    fail(str(error))
    orders = {}
for name, inst in pads.items():
    side = plan.pad_side(name)
    if edge_of(microns(inst.getBBox())) != side:
        fail(f"pad {name} stands on the {edge_of(microns(inst.getBBox()))} side, the plan puts it {side}")
    iterm = inst.findITerm("pad")
    if iterm is not None and iterm.getNet() is not None:
        for bterm in iterm.getNet().getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    if box.getTechLayer().getName() not in [f"Metal{k}" for k in range(1, 6)]:
                        fail(f"pin {bterm.getName()} is on {box.getTechLayer().getName()}, above Metal5")
                    if edge_of(microns(box)) != side:
                        fail(f"pin {bterm.getName()} is on the {edge_of(microns(box))} side, not {side}")
            if not bterm.getBPins():
                fail(f"port {bterm.getName()} has no pin")


def along(inst, side):
    x0, y0, x1, y1 = microns(inst.getBBox())
    return (x0 + x1) / 2 if side in ("north", "south") else (y0 + y1) / 2


for lane, side in (("a", "east"), ("b", "north")):
    clock = along(pads[f"u_pad_lane_{lane}_ck"], side)
    data = [along(pads[f"u_pad_lane_{lane}_d_{bit}"], side) for bit in range(12)]
    before = sum(1 for position in data if position < clock)
    if before != 6:
        fail(f"lane {lane} clock pad has {before} data pads on one side and {12 - before} on the other")
    lane_pads = sorted(data + [clock])
    for kind in ("iovdd", "iovss"):
        inside = [n for n, i in pads.items() if n.startswith(f"u_{kind}_{side[0]}")
                  and lane_pads[0] < along(i, side) < lane_pads[-1]]
        if len(inside) < 3:
            fail(f"lane {lane} has {len(inside)} {kind} pads among its outputs, the plan asks for 3")
east = sorted(((along(i, "east"), n) for n, i in pads.items() if plan.pad_side(n) == "east"))
if east and east[-1][1] != "u_pad_dco":
    fail(f"the north end of the east side holds {east[-1][1]}, not dco")

# Macros: place and orientation by the plan, halos, the edge strip
sizes = {name: (db.findMaster(name).getWidth() / um, db.findMaster(name).getHeight() / um) for name in plan.MACROS}
targets = plan.macro_targets(core, sizes, halo, strip, keepout)
owners = {plan.macro_owner(name): inst for name, inst in blocks.items()}
if sorted(owners) != sorted(targets):
    fail(f"macros {sorted(owners)} differ from the plan's {sorted(targets)}")
for owner, inst in owners.items():
    if owner not in targets:
        continue
    orient = inst.getOrient()
    if orient != targets[owner][2]:
        fail(f"{owner} is {orient}, the plan turns it {targets[owner][2]} to face its logic")
    box = microns(inst.getBBox())
    if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
        fail(f"{owner} leaves the core")
    if box[2] > core[2] - strip or box[3] > core[3] - strip:
        fail(f"{owner} reaches into the {strip:.0f} um lane strip along the north or east edge")
    if box[1] < core[1] + strip and box[2] > keepout[2]:
        fail(f"{owner} reaches into the {strip:.0f} um ADC strip along the south edge")
    if overlaps(box, keepout):
        fail(f"{owner} overlaps the keep-out")
    for other, neighbour in owners.items():
        if other < owner and overlaps(box, microns(neighbour.getBBox())):
            fail(f"{owner} overlaps {other}")
        elif other < owner:
            spaced = tuple(v + d for v, d in zip(microns(neighbour.getBBox()), (-halo, -halo, halo, halo)))
            if overlaps(box, spaced):
                fail(f"{owner} stands inside the {halo:.0f} um halo of {other}")

# Port fences: one for each lane and ADC data pad, in the strip along its edge, holding its cells
def inside(inner, outer):
    return all(inner[k] >= outer[k] - 0.01 for k in (0, 1)) and all(inner[k] <= outer[k] + 0.01 for k in (2, 3))


strips = {"north": (core[0], core[3] - strip, core[2], core[3]), "east": (core[2] - strip, core[1], core[2], core[3]),
          "south": (core[0], core[1], core[2], core[1] + strip)}
groups = {group.getName(): group for group in block.getGroups() if group.getRegion() is not None}
for name in sorted(pads):
    if plan.pad_key(name)[0] not in ("lane_a_ck", "lane_a_d", "lane_b_ck", "lane_b_d", "mon_d"):
        continue
    group = groups.get(f"group_{name}")
    if group is None:
        fail(f"pad {name} has no fence for its registers")
        continue
    fences = [microns(box) for box in group.getRegion().getBoundaries()]
    if not all(inside(fence, strips[plan.pad_side(name)]) for fence in fences):
        fail(f"the fence of {name} leaves the {strip:.0f} um strip along the {plan.pad_side(name)} edge")
    members = list(group.getInsts())
    if not any(inst.getMaster().isSequential() for inst in members):
        fail(f"the fence of {name} holds no register")
    for inst in members:
        if not any(inside(microns(inst.getBBox()), fence) for fence in fences):
            fail(f"{inst.getName()} stands outside the fence of {name}")

# Scan chains
# Repair may resize a scan flop or latch to a stronger drive of the same cell.
scan_family = os.environ["SCAN_FLOP"].rsplit("_", 1)[0] + "_"
latch_family = os.environ["LOCKUP_LATCH"].rsplit("_", 1)[0] + "_"
plain = [i.getName() for i in block.getInsts()
         if i.getMaster().isSequential() and i.getMaster().getName().startswith("sg13g2_df")]
if plain:
    fail(f"{len(plain)} flops are not scan flops, for example {plain[0]}")
scan_flops = {i.getName() for i in block.getInsts() if i.getMaster().getName().startswith(scan_family)}


def sinks(net):
    """Input pins that a net reaches, through the buffers that repair put in."""
    found, nets = [], [net]
    while nets:
        for iterm in nets.pop().getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster().getName()
            if master.startswith("sg13g2_buf_"):
                output = iterm.getInst().findITerm("X").getNet()
                if output is not None:
                    nets.append(output)
            else:
                found.append(iterm)
    return found


def source(net):
    """The net that a net is buffered from, through the buffers that repair put in."""
    while net is not None:
        drivers = [it for it in net.getITerms() if it.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("sg13g2_buf_"):
            return net
        net = drivers[0].getInst().findITerm("A").getNet()
    return net


# Each chain ends through an AND with test_mode, so that scan_out drives 0 in func.
test_mode = block.findInst("u_pad_test_mode").findITerm("p2c").getNet()


def reaches_scan_out(net, pad):
    for iterm in sinks(net):
        gate = iterm.getInst()
        if not gate.getMaster().getName().startswith("sg13g2_and2_"):
            continue
        other = gate.findITerm("B" if iterm.getMTerm().getName() == "A" else "A").getNet()
        output = gate.findITerm("X").getNet()
        if source(other) == test_mode and output is not None and pad.findITerm("c2p") in sinks(output):
            return True
    return False


chained = set()
chains = int(os.environ["SCAN_CHAINS"])
for number in range(chains):
    start = block.findInst(f"u_pad_scan_in_{number}")
    end = block.findInst(f"u_pad_scan_out_{number}")
    if start is None or end is None:
        fail(f"chain {number} has no scan_in or scan_out pad")
        continue
    net = start.findITerm("p2c").getNet()
    order, previous = [], None
    while net is not None:
        step = [it for it in sinks(net) if it.getMTerm().getName() in ("SCD", "D")
                and (it.getInst().getMaster().getName().startswith(latch_family)
                     or (it.getMTerm().getName() == "SCD" and it.getInst().getMaster().getName().startswith(scan_family)))]
        if len(step) != 1:
            if step:
                fail(f"chain {number} forks after {order[-1] if order else 'scan_in'}")
            break
        inst = step[0].getInst()
        if inst.getName() in chained or inst.getName() in order:
            fail(f"chain {number} loops back at {inst.getName()}")
            break
        if inst.getMaster().getName().startswith(latch_family):
            if order and plan.FIRST_STAGE.search(order[-1]):
                fail(f"chain {number}: a synchroniser's first stage, {order[-1]}, drives a lockup latch")
            previous = "latch"
        else:
            tree, falling = plan.clock_tree(inst)
            if isinstance(previous, tuple):
                if previous[1] is False and falling:
                    fail(f"chain {number}: falling-edge {inst.getName()} follows a rising-edge register")
                if previous[0] != tree and previous[1] == falling:
                    fail(f"chain {number}: {inst.getName()} changes clock tree without a lockup latch")
            previous = (tree, falling)
        order.append(inst.getName())
        net = inst.findITerm("Q").getNet()
    if net is None or not reaches_scan_out(net, end) or not order:
        fail(f"chain {number} does not reach scan_out[{number}]")
    elif plan.FIRST_STAGE.search(order[-1]):
        fail(f"chain {number} ends on a synchroniser's first stage, {order[-1]}")
    chained.update(order)
    print(f"check: chain {number}, {len(order)} cells")
missing = scan_flops - chained
if missing:
    fail(f"{len(missing)} scan flops are on no chain, for example {sorted(missing)[0]}")

# Routing layers of the flow
layers = re.fullmatch(r"Metal(\d)-Metal(\d)", os.environ["SIGNAL_LAYERS"])
if not layers or int(layers.group(1)) < 1 or int(layers.group(2)) > 5:
    fail(f"the flow routes signals on {os.environ['SIGNAL_LAYERS']}, outside Metal1 to Metal5")

print(f"check: utilization {utilization:.1%}, cells {cells:.0f} um2, macros {macros:.0f} um2, "
      f"core {core[2] - core[0]:.2f} um, keep-out {keepout[2] - keepout[0]:.2f} um")
for message in failures:
    print(f"FLOORPLAN FAIL: {message}")
if failures:
    sys.exit(1)
print("check: floorplan and scan targets held")
