# Bad input for the scan check's spare flops: one spare flop's Q drives the input of a spare
# gate of its group, taken off the tie-low net, so the flop is no longer idle outside the
# chains. Run with openroad -python, BAD_IN and BAD_OUT set.
import os
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["BAD_IN"])
block = design.getBlock()

# The spares carry dont_touch on the routed database, as a later fix would lift it
for item in list(block.getInsts()) + list(block.getNets()):
    if item.getName().startswith("spare_"):
        item.setDoNotTouch(False)

spares = sorted((inst for inst in block.getInsts() if inst.getName().startswith("spare_")),
                key=lambda inst: inst.getName())
if not spares:
    sys.exit(f"scan_spare_loaded: no spare cells in {os.environ['BAD_IN']}")
flops = [inst for inst in spares if inst.getMaster().getName().startswith("sg13g2_sdfrbp")]
if not flops:
    sys.exit(f"scan_spare_loaded: no spare flop in {os.environ['BAD_IN']}")
flop = flops[0]
group = flop.getName().split("_")[1]

# An input of a spare gate of the same group
load = None
for inst in spares:
    if inst == flop or inst.getName().split("_")[1] != group:
        continue
    if inst.getMaster().getName().startswith(("sg13g2_tielo", "sg13g2_tiehi")):
        continue
    load = next((iterm for iterm in inst.getITerms() if iterm.isInputSignal()), None)
    if load is not None:
        break
if load is None:
    sys.exit(f"scan_spare_loaded: no spare gate beside {flop.getName()}")

output = flop.findITerm("Q")
net = output.getNet()
if net is None:
    net = odb.dbNet_create(block, f"{flop.getName()}_q")
    output.connect(net)
load.disconnect()
load.connect(net)
print(f"scan_spare_loaded: {flop.getName()}.Q now drives {load.getInst().getName()}.{load.getMTerm().getName()}")
design.writeDb(os.environ["BAD_OUT"])
