# Bad input for the scan shift check: the SPI frame clear loses its test_mode mask
# (the fault of the plan review's R12), so chip select high holds the frame flops in
# reset during shift. Run with openroad -python, BAD_IN and BAD_OUT set.
import os
import re
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["BAD_IN"])
block = design.getBlock()
db = design.getDb()

frame = re.compile(r"u_spi_slave\.(bit_count|rx_shift|rx_addr)|^spi_miso_out")
flops = [inst for inst in block.getInsts() if frame.search(inst.getName()) and inst.findITerm("RESET_B")]
if not flops:
    sys.exit("scan_cs_clear: no SPI frame flops")
chip_select = block.findInst("u_pad_spi_cs_n").findITerm("p2c").getNet()

inverter = odb.dbInst_create(block, db.findMaster("sg13g2_inv_1"), "bad_cs_clear")
inverter.setLocation(*flops[0].getLocation())
inverter.setPlacementStatus("PLACED")
inverter.findITerm("A").connect(chip_select)
cleared = odb.dbNet_create(block, "bad_cs_clear_n")
inverter.findITerm("Y").connect(cleared)

for flop in flops:
    reset = flop.findITerm("RESET_B")
    reset.disconnect()
    reset.connect(cleared)
print(f"scan_cs_clear: {len(flops)} frame flops now cleared by chip select in test mode")
design.writeDb(os.environ["BAD_OUT"])
