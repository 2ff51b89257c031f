# ECO 1 cones: the changed registers' fan-in copied from the ECO netlist into the release database
import collections
import fnmatch
import json
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as nl
from clocks import netlist_clock

sys.setrecursionlimit(20000)
env = os.environ
build = env["BUILD"]
eco_dir = os.path.dirname(os.path.abspath(__file__))
os.makedirs(f"{build}/reports", exist_ok=True)

tech = Tech()
design = Design(tech)
design.readDb(env["ECO_START"])
block = design.getBlock()
db = design.getDb()

# Fill cells and metal fill off
# Both come back in the final stage, the metal fill by the release's own rules.
design.evalTclString("remove_fillers")
fills = list(block.getFills())
for fill in fills:
    odb.dbFill_destroy(fill)
print(f"cones: {len(fills)} metal fill shapes removed")

# Netlists and the endpoints that changed
liberty = nl.read_liberty(f"{env['FLOW_HOME']}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
release = nl.Netlist(env["RELEASE_NETLIST"], liberty)
eco = nl.Netlist(env["ECO_NETLIST"], liberty)
encoded = []
with open(f"{eco_dir}/encoded.txt") as handle:
    for line in handle:
        if line.strip() and not line.startswith("#"):
            encoded.append(line.split()[0])


def is_register(name):
    return eco.cells[name][0].startswith("sg13g2_df")


def skipped(name, pin):
    """Clock pins join their trees in the clock stage, and a pad's bond pin is the port itself."""
    master = eco.cells[name][0]
    return (pin == "CLK" and is_register(name)) or (master.startswith("sg13g2_IOPad") and pin == "pad")


def reads_encoded(net):
    _, support = eco.evaluate(net)
    return any(fnmatch.fnmatchcase(key.split("/")[0], pattern) for key in support for pattern in encoded)


def change(name, pin, net):
    if name not in release.cells:
        return "new register"
    old_net = release.cells[name][1].get(pin)
    if old_net is None:
        return "new pin"
    value, support = eco.evaluate(net)
    old_value, old_support = release.evaluate(old_net)
    if value != old_value:
        return "function"
    if support != old_support and (eco.depends(net, support - old_support) or
                                   release.depends(old_net, old_support - support)):
        return "support"
    if reads_encoded(net):
        return "reads a recoded state"
    return None


changed = []
unchanged = []
for name, pin, net in eco.endpoints():
    if skipped(name, pin):
        continue
    reason = change(name, pin, net)
    if reason:
        changed.append((name, pin, net, reason))
    else:
        unchanged.append((name, pin, net))
# Clock pins of kept registers must not differ
for name, pin, net in eco.endpoints():
    if pin == "CLK" and is_register(name) and name in release.cells:
        if eco.evaluate(net)[0] != release.evaluate(release.cells[name][1]["CLK"])[0]:
            sys.exit(f"cones: the clock of {name} differs from the release")
new_registers = sorted({name for name, _, _, reason in changed if reason == "new register"})
print(f"cones: {len(changed)} changed endpoints, {len(new_registers)} new registers")


def group_of(name, pin):
    base = re.sub(r"\$_.*$", "", name)
    if eco.cells[name][0].startswith("RM_"):
        base = f"{base} {re.sub(r'\[\d+\]', '[*]', pin)}"
    return re.sub(r"\[\d+\]", "[*]", base)


# Cut points
# A net of a copied cone whose logic an unchanged register or macro pin already has in the
# database (a reset with its test bypass, say) is taken from that pin's net, so the copy
# stops there. The placement stage picks the nearest such pin.
def db_inst(name):
    return block.findInst(nl.db_name(name))


def fenced(inst):
    return inst.getGroup() is not None or "lane_" in inst.getName()


reuse = collections.defaultdict(list)
for name, pin, net in unchanged:
    inst = db_inst(name)
    master = eco.cells[name][0]
    if inst is None or not (master.startswith("sg13g2_df") or master.startswith("RM_")) or fenced(inst):
        continue
    iterm = inst.findITerm(pin)
    if iterm is None or iterm.getNet() is None or eco.gate(net) is None:
        continue
    value, support = eco.evaluate(net)
    reuse[(value, support)].append(f"{inst.getName()}/{pin}")

# New registers, as scan flops
scan_master = db.findMaster(env["SCAN_FLOP"])
added = collections.Counter()
removed = collections.Counter()
origin = {}
choices = {}
for name in new_registers:
    inst = odb.dbInst_create(block, scan_master, nl.db_name(name))
    q_net = eco.cells[name][1]["Q"]
    net = odb.dbNet_create(block, nl.db_name(q_net)) or odb.dbNet_create(block, f"eco1_{nl.db_name(q_net)}")
    inst.findITerm("Q").connect(net)
    origin[inst.getName()] = group_of(name, "D")
    added[group_of(name, "D")] += 1

# Cone copies
memo = {}
group = None
serial = collections.Counter()


def new_net(name):
    base = f"eco1_{name.strip('_')}" if nl.AUTO_NAME.match(name) else f"eco1_{nl.db_name(name)}"
    serial[base] += 1
    net = odb.dbNet_create(block, base if serial[base] == 1 else f"{base}_{serial[base]}")
    if net is None:
        sys.exit(f"cones: net {base} exists")
    return net


def leaf_net(net):
    key = eco.leaf_key(net)
    if key.startswith("port:"):
        sys.exit(f"cones: a copied cone reads the port net {net} directly")
    name, pin = key.rsplit("/", 1)
    inst = db_inst(name)
    if inst is None:
        sys.exit(f"cones: leaf {name} is not in the database")
    iterm = inst.findITerm(pin)
    if inst.getMaster().getName().startswith("sg13g2_IOPad"):
        # A pad's net must not change, so the copy reads a buffer behind the pad instead
        pins = []
        nets = [iterm.getNet()]
        while nets:
            for load in nets.pop().getITerms():
                cell = load.getInst()
                if load.isInputSignal() and re.match(r"sg13g2_buf_\d+$", cell.getMaster().getName()):
                    pins.append(f"{cell.getName()}/X")
                    nets.append(cell.findITerm("X").getNet())
        if not pins:
            sys.exit(f"cones: a copied cone reads the pad {name} directly, whose net must not change")
        result = block.findInst(pins[0].split("/")[0]).findITerm("X").getNet()
        choices.setdefault(result.getName(), pins)
        return result
    if iterm.getNet() is None:
        iterm.connect(new_net(net))
    return iterm.getNet()


def tie_net(value):
    master = "sg13g2_tiehi" if value else "sg13g2_tielo"
    serial["tie"] += 1
    inst = odb.dbInst_create(block, db.findMaster(master), f"eco1_tie_{serial['tie']}")
    origin[inst.getName()] = group
    added[group] += 1
    net = new_net(f"tie_{serial['tie']}")
    inst.findITerm("L_HI" if value else "L_LO").connect(net)
    return net


def materialize(net):
    if net in memo:
        return memo[net]
    gate = eco.gate(net)
    constant = eco.constant(net)
    if gate is None:
        result = leaf_net(net)
    elif constant is not None:
        result = tie_net(constant)
    elif re.match(r"sg13g2_buf_\d+$", eco.cells[gate][0]):
        # Synthesis buffers are left out, the repair stage buffers what the layout needs
        result = materialize(eco.cells[gate][1]["A"])
    elif eco.evaluate(net) in reuse:
        pins = reuse[eco.evaluate(net)]
        inst_name, pin = pins[0].rsplit("/", 1)
        result = block.findInst(inst_name).findITerm(pin).getNet()
        choices.setdefault(result.getName(), pins)
    else:
        master, pins = eco.cells[gate]
        inst = odb.dbInst_create(block, db.findMaster(master), f"eco1_{gate.strip('_')}")
        origin[inst.getName()] = group
        added[group] += 1
        for pin, pin_net in pins.items():
            if pin in liberty[master][1]:
                output = new_net(pin_net)
                inst.findITerm(pin).connect(output)
                memo[pin_net] = output
        for pin in liberty[master][0]:
            if pin in pins:
                inst.findITerm(pin).connect(materialize(pins[pin]))
        result = memo[net]
    memo[net] = result
    return result


# Endpoints onto their new logic
diode = env["ANTENNA_CELL"]
old_nets = []
rewired = collections.Counter()
for name, pin, net, reason in sorted(changed):
    group = group_of(name, pin)
    target = materialize(net)
    inst = db_inst(name)
    iterm = inst.findITerm(pin)
    old = iterm.getNet()
    if old is not None and old.getName() == target.getName():
        continue
    if old is not None:
        iterm.disconnect()
        old_nets.append((old.getName(), group))
        # A memory pin keeps the antenna diode that stands beside it
        if inst.getMaster().isBlock():
            box = iterm.getBBox()
            for other in list(old.getITerms()):
                cell = other.getInst()
                if cell.getMaster().getName() == diode:
                    x, y = cell.getLocation()
                    if abs(x - box.xMin()) < 20000 and abs(y - box.yMin()) < 20000:
                        other.disconnect()
                        other.connect(target)
    iterm.connect(target)
    rewired[group] += 1

# Dead gates
# A gate that drives nothing once its endpoints have moved is removed, and so are the gates
# behind it that drove only it. Registers, memories, pads, the hand-placed cells and the
# clock tree stay. A gate on a pad's net stays too, since a pad's net must not change.
def kept(inst):
    master = inst.getMaster()
    return (master.isBlock() or master.isSequential() or master.getName().startswith(("sg13g2_IOPad", "sg13g2_slgcp"))
            or inst.getName().endswith(".u_cell") or inst.getName().startswith(("clk", "lane_", "adc_fall")))


def loads(net):
    return [iterm for iterm in net.getITerms()
            if iterm.isInputSignal() and iterm.getInst().getMaster().getName() != diode] + list(net.getBTerms())


def on_pad(inst):
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and net.getSigType() == "SIGNAL":
            for other in net.getITerms():
                if other.getInst().getMaster().getName().startswith("sg13g2_IOPad"):
                    return True
    return False


left_on_pads = []
work = list(old_nets)
while work:
    net_name, group = work.pop()
    net = block.findNet(net_name)
    if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK") or loads(net):
        continue
    driver = net.getFirstOutput()
    if driver is None:
        continue
    inst = driver.getInst()
    if kept(inst):
        continue
    if on_pad(inst):
        left_on_pads.append(inst.getName())
        continue
    inputs = [iterm.getNet().getName() for iterm in inst.getITerms()
              if iterm.isInputSignal() and iterm.getNet() is not None]
    for iterm in list(net.getITerms()):
        cell = iterm.getInst()
        if cell.getMaster().getName() == diode:
            odb.dbInst_destroy(cell)
            removed[group] += 1
    odb.dbInst_destroy(inst)
    removed[group] += 1
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    if not net.getITerms() and not net.getBTerms():
        odb.dbNet_destroy(net)
    work.extend((other, group) for other in inputs)

# Checks
problems = []
new_names = set(origin)
for inst in block.getInsts():
    if inst.getName() not in new_names:
        continue
    for iterm in inst.getITerms():
        pin = iterm.getMTerm().getName()
        if iterm.getSigType() in ("POWER", "GROUND") or pin in ("CLK", "SCD", "SCE", "Q_N"):
            continue
        net = iterm.getNet()
        if net is None:
            problems.append(f"{inst.getName()}/{pin} is not connected")
        elif iterm.isOutputSignal() and not loads(net):
            problems.append(f"{inst.getName()}/{pin} drives nothing")
checked = set()
for inst_name in new_names:
    for iterm in block.findInst(inst_name).getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND") or net.getName() in checked:
            continue
        checked.add(net.getName())
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if len(drivers) != 1:
            problems.append(f"net {net.getName()} has {len(drivers)} drivers")
for name in new_registers:
    d = db_inst(name).findITerm("D").getNet()
    if d is None or d.getFirstOutput() is None:
        problems.append(f"{name}/D is not driven")
for name, pin, net, reason in changed:
    if db_inst(name).findITerm(pin).getNet() is None:
        problems.append(f"{name}/{pin} is not connected")

# Report
report = open(f"{build}/reports/eco1_1_cones.txt", "w")


def both(line=""):
    print(line)
    report.write(line + "\n")


both(f"{'endpoint group':50} {'pins':>5} {'added':>6} {'removed':>8}  reason")
groups = collections.OrderedDict()
for name, pin, net, reason in sorted(changed):
    entry = groups.setdefault(group_of(name, pin), [0, set()])
    entry[0] += 1
    entry[1].add(reason)
for name, (count, reasons) in groups.items():
    both(f"{name:50} {count:5d} {added[name]:6d} {removed[name]:8d}  {', '.join(sorted(reasons))}")
both(f"{'total':50} {len(changed):5d} {sum(added.values()):6d} {sum(removed.values()):8d}")
both(f"cones: {sum(rewired.values())} endpoint pins rewired, {len(choices)} nets reused from unchanged pins")
both("cones: cells added by master: " + ", ".join(f"{master} {count}" for master, count in collections.Counter(
    block.findInst(name).getMaster().getName() for name in new_names).most_common()))
for name in left_on_pads:
    both(f"cones: dead gate {name} left in place, it sits on a pad's net")
for problem in problems:
    both(f"CONES FAIL: {problem}")
report.close()

with open(f"{build}/eco1_1_cones.json", "w") as handle:
    json.dump({"origin": origin, "choices": choices, "new_registers": [nl.db_name(name) for name in new_registers],
               "clocks": {nl.db_name(name): netlist_clock(eco, name) for name in new_registers}},
              handle, indent=1)
if problems:
    sys.exit(1)
design.writeDb(f"{build}/eco1_1_cones.odb")
