# Bad input for the spare-cell table: one input of a spare gate taken off its tie net and
# left open. Run with openroad -python, BAD_IN and BAD_OUT set.
import os
import sys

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
    sys.exit(f"spare_input_open: no spare cells in {os.environ['BAD_IN']}")
gates = [inst for inst in spares
         if not inst.getMaster().getName().startswith(("sg13g2_tielo", "sg13g2_tiehi", "sg13g2_sdfrbp"))]
pins = [iterm for inst in gates for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet()]
if not pins:
    sys.exit(f"spare_input_open: no spare gate with a connected input in {os.environ['BAD_IN']}")
pins[0].disconnect()
print(f"spare_input_open: {pins[0].getInst().getName()}/{pins[0].getMTerm().getName()} left open")
design.writeDb(os.environ["BAD_OUT"])
