# Bad input for the routed utilization band: every scan flop taken out of a database
# (about 340,000 um2, 13 points of the core), which leaves it far under the band.
# Run with openroad -python, BAD_IN and BAD_OUT set.
import os

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["BAD_IN"])
block = design.getBlock()
for inst in list(block.getInsts()):
    if inst.getMaster().getName().startswith("sg13g2_sdfrbp"):
        odb.dbInst_destroy(inst)
design.writeDb(os.environ["BAD_OUT"])
