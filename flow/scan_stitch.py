# Scan chains: four chains by location, falling-edge registers first, lockup latches between clock trees
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import plan

build = os.environ["BUILD"]
tech = Tech()
design = Design(tech)
design.readDb(f"{build}/3_1_global.odb")
block = design.getBlock()
db = design.getDb()
um = block.getDbUnitsPerMicron()
chains = int(os.environ["SCAN_CHAINS"])
scan_master = os.environ["SCAN_FLOP"]
latch_master = db.findMaster(os.environ["LOCKUP_LATCH"])
tie_master = db.findMaster("sg13g2_tiehi")

flops = []
for inst in block.getInsts():
    if inst.getMaster().getName() != scan_master:
        continue
    tree, falling = plan.clock_tree(inst)
    x, y = inst.getLocation()
    flops.append({"inst": inst, "tree": tree, "falling": falling, "x": x / um, "y": y / um})
if not flops:
    sys.exit("scan_stitch: no scan flops")

# Chains by location: a serpentine through bands across the core, cut into equal parts
core = block.getCoreArea()
band = (core.dy() / um) / 16
def serpentine(flop):
    index = int((flop["y"] - core.yMin() / um) // band)
    return (index, flop["x"] if index % 2 == 0 else -flop["x"])
flops.sort(key=serpentine)
size = -(-len(flops) // chains)
parts = [flops[k * size:(k + 1) * size] for k in range(chains)]

# Falling-edge registers lead, and each chain keeps one clock tree together
# A synchroniser's first stage must drive its second stage alone, so it never ends a chain
# or hands over to a lockup latch: it is never the last register of a run on one tree.
for part in parts:
    part.sort(key=lambda flop: (not flop["falling"], flop["tree"]))
    runs = []
    for flop in part:
        if runs and (runs[-1][0]["falling"], runs[-1][0]["tree"]) == (flop["falling"], flop["tree"]):
            runs[-1].append(flop)
        else:
            runs.append([flop])
    for run in runs:
        if plan.FIRST_STAGE.search(run[-1]["inst"].getName()):
            for index in range(len(run) - 2, -1, -1):
                if not plan.FIRST_STAGE.search(run[index]["inst"].getName()):
                    run.append(run.pop(index))
                    break
            else:
                sys.exit(f"scan_stitch: every register of a run on {run[0]['tree']} is a synchroniser's first stage")
    part[:] = [flop for run in runs for flop in run]


def port_net(pad, pin):
    return block.findInst(pad).findITerm(pin)


test_mode = port_net("u_pad_test_mode", "p2c").getNet()
# The gate drives the chain's last wire into the scan-out pad, whose input allows 2.5 ns of
# slew at slow: sg13g2_and2_1 reached 2.502 ns there at sign-off on the release run.
gate_master = db.findMaster("sg13g2_and2_2")
latches = 0
buffers = 0
buffer_master = db.findMaster("sg13g2_buf_1")
with open(f"{build}/reports/scan_chains.txt", "w") as report:
    for number, part in enumerate(parts):
        source = port_net(f"u_pad_scan_in_{number}", "p2c").getNet()
        if source is None:
            source = odb.dbNet_create(block, f"scan_in_{number}_core")
            port_net(f"u_pad_scan_in_{number}", "p2c").connect(source)
        previous = None
        for flop in part:
            inst = flop["inst"]
            # A falling-edge register hands to a rising-edge one half a cycle later on any
            # tree, so only a change of tree at the same edge takes a latch.
            if previous is not None and previous["tree"] != flop["tree"] and previous["falling"] == flop["falling"]:
                # Lockup latch, open while the launching tree's clock is low
                name = f"scan_lockup_{latches}"
                latch = odb.dbInst_create(block, latch_master, name)
                tie = odb.dbInst_create(block, tie_master, f"{name}_tie")
                for cell in (latch, tie):
                    cell.setLocation(*inst.getLocation())
                    cell.setPlacementStatus("PLACED")
                latch.findITerm("D").connect(source)
                latch.findITerm("GATE_N").connect(previous["inst"].findITerm("CLK").getNet())
                hold_open = odb.dbNet_create(block, f"{name}_reset_b")
                tie.findITerm("L_HI").connect(hold_open)
                latch.findITerm("RESET_B").connect(hold_open)
                source = odb.dbNet_create(block, f"{name}_q")
                latch.findITerm("Q").connect(source)
                report.write(f"{number} lockup {name}\n")
                latches += 1
            inst.findITerm("SCD").connect(source)
            source = inst.findITerm("Q").getNet()
            if source is None:
                source = odb.dbNet_create(block, f"{inst.getName()}_scan_q")
                inst.findITerm("Q").connect(source)
            # A register in a port fence passes the chain on through a buffer in its fence,
            # so that the chain's wire to the next flop does not load the pad's launch.
            group = inst.getGroup()
            if group is not None:
                name = f"scan_port_buffer_{buffers}"
                buffer = odb.dbInst_create(block, buffer_master, name)
                buffer.setLocation(*inst.getLocation())
                buffer.setPlacementStatus("PLACED")
                group.addInst(buffer)
                buffer.findITerm("A").connect(source)
                source = odb.dbNet_create(block, f"{name}_x")
                buffer.findITerm("X").connect(source)
                buffers += 1
            report.write(f"{number} {'fall' if flop['falling'] else 'rise'} {flop['tree']} {inst.getName()}\n")
            previous = flop
        # The pad takes the chain through an AND with test_mode, so that it drives 0 in func
        # as the specification states, not the state of the chain's last register.
        gate = odb.dbInst_create(block, gate_master, f"scan_out_gate_{number}")
        gate.setLocation(*part[-1]["inst"].getLocation())
        gate.setPlacementStatus("PLACED")
        gate.findITerm("A").connect(source)
        gate.findITerm("B").connect(test_mode)
        gated = odb.dbNet_create(block, f"scan_out_{number}_gated")
        gate.findITerm("X").connect(gated)
        output = port_net(f"u_pad_scan_out_{number}", "c2p")
        output.disconnect()
        output.connect(gated)
        print(f"scan_stitch: chain {number}: {len(part)} flops, ends at {part[-1]['inst'].getName()}")

print(f"scan_stitch: {len(flops)} flops in {chains} chains, {latches} lockup latches, "
      f"{buffers} buffers after port registers")
design.evalTclString("global_connect")
design.writeDb(f"{build}/3_2_scan_stitch.odb")
