# Bad input for the utilization check: 3,000 unconnected sg13g2_buf_16 (about 136,000 um2)
# added to a database, which takes a placement over the 52% target and over the routed band.
# Run with openroad -python, BAD_IN and BAD_OUT set.
import os

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["BAD_IN"])
block = design.getBlock()
master = design.getDb().findMaster("sg13g2_buf_16")
for index in range(3000):
    odb.dbInst_create(block, master, f"bad_crowd_{index}")
design.writeDb(os.environ["BAD_OUT"])
