# Bad input for the utilization check: 1,500 unconnected sg13g2_buf_16 (about 68,000 um2)
# added to a database, which takes the first placement over the 52% target.
# Run with openroad -python, BAD_IN and BAD_OUT set.
import os

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["BAD_IN"])
block = design.getBlock()
master = design.getDb().findMaster("sg13g2_buf_16")
for index in range(1500):
    odb.dbInst_create(block, master, f"bad_crowd_{index}")
design.writeDb(os.environ["BAD_OUT"])
