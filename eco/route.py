# ECO 1 routing: the touched nets routed again, incrementally, then detailed routing
import os
import sys

import odb
from openroad import Design, Tech

env = os.environ
build = env["BUILD"]
stage = env["ROUTE_STAGE"]
tech = Tech()
design = Design(tech)
design.readDb(f"{build}/{env['ROUTE_FROM']}.odb")
block = design.getBlock()
reports = f"{build}/reports"
design.evalTclString(f"set_routing_layers -signal {env['SIGNAL_LAYERS']} -clock {env['SIGNAL_LAYERS']}")

touched = [line.split()[1] for line in open(f"{build}/{stage}.touched") if line.startswith("touched ")]

# A pad's net must never change (GRT-0703 at the pad pin)
for name in touched:
    net = block.findNet(name)
    for iterm in net.getITerms():
        if iterm.getInst().getMaster().getName().startswith("sg13g2_IOPad"):
            sys.exit(f"route: {name} is on the pad {iterm.getInst().getName()}")

# Incremental global route of the touched nets, their old wires destroyed
design.evalTclString("global_route -start_incremental")
router = design.getGlobalRouter()
destroyed = 0
for name in touched:
    net = block.findNet(name)
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
        destroyed += 1
    router.addDirtyNet(net)
print(f"route: {len(touched)} nets to route again, {destroyed} of them had wires")
design.evalTclString(f"global_route -end_incremental -allow_congestion -congestion_report_file {reports}/{stage}_congestion.rpt")

design.evalTclString(f"filler_placement {{{env['FILL_CELLS']}}}")
design.evalTclString("global_connect")
design.evalTclString("check_placement -verbose")
design.evalTclString(f"detailed_route -output_drc {reports}/{stage}_drc.rpt -verbose 1")
design.writeDb(f"{build}/{stage}_routed.odb")
