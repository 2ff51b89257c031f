# Scan flops: every flip-flop becomes the scan flop, its enable on scan_en
import os
import sys

import odb
from openroad import Design, Tech

build = os.environ["BUILD"]
tech = Tech()
design = Design(tech)
design.readDb(f"{build}/2_3_macros.odb")
block = design.getBlock()
db = design.getDb()
scan_master = db.findMaster(os.environ["SCAN_FLOP"])

scan_en = block.findInst("u_pad_scan_en").findITerm("p2c").getNet()
if scan_en is None:
    sys.exit("scan_swap: the scan_en pad drives no net")

flops = [inst for inst in block.getInsts()
         if inst.getMaster().isSequential() and inst.getMaster().getName().startswith("sg13g2_df")]
for inst in flops:
    name = inst.getName()
    nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms() if iterm.getNet() is not None}
    if "Q_N" in nets and "Q" not in nets:
        sys.exit(f"scan_swap: {name} uses only Q_N")
    odb.dbInst_destroy(inst)
    scan = odb.dbInst_create(block, scan_master, name)
    for pin, net in nets.items():
        if pin in ("VDD", "VSS"):
            continue
        scan.findITerm(pin).connect(net)
    scan.findITerm("SCE").connect(scan_en)

print(f"scan_swap: {len(flops)} flops now {scan_master.getName()}")
design.writeDb(f"{build}/2_4_scan_swap.odb")
