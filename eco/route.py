# ECO 1 routing: the touched nets routed again, global then detailed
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
# The Python session takes no thread count from the command line, so it is set here
design.evalTclString(f"set_thread_count {env['ROUTE_THREADS']}")
design.evalTclString(f"set_routing_layers -signal {env['SIGNAL_LAYERS']} -clock {env['SIGNAL_LAYERS']}")

touched = [line.split()[1] for line in open(f"{build}/{stage}.touched") if line.startswith("touched ")]

# A pad's net must never change (GRT-0703 at the pad pin)
for name in touched:
    net = block.findNet(name)
    for iterm in net.getITerms():
        if iterm.getInst().getMaster().getName().startswith("sg13g2_IOPad"):
            sys.exit(f"route: {name} is on the pad {iterm.getInst().getName()}")

# Global route of the touched nets
# From a freshly read database, global_route -start_incremental and -end_incremental reroute
# nothing ("rerouting 0 nets", GRT-0009), with the nets marked dirty or reconnected alike.
# A plain global_route routes only the nets without detailed wires and leaves every other
# net's guides as they are (five seconds here), so the touched nets lose their wires first.
for entry in env["GRT_ADJUSTMENTS"].split():
    layer, adjustment = entry.split(":")
    design.evalTclString(f"set_global_routing_layer_adjustment {layer} {adjustment}")
destroyed = 0
for name in touched:
    net = block.findNet(name)
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
        destroyed += 1
print(f"route: {len(touched)} nets to route again, {destroyed} of them had wires")
design.evalTclString(f"global_route -congestion_iterations 100 -allow_congestion "
                     f"-congestion_report_file {reports}/{stage}_congestion.rpt -verbose")

design.evalTclString(f"filler_placement {{{env['FILL_CELLS']}}}")
design.evalTclString("global_connect")
design.evalTclString("check_placement -verbose")
design.evalTclString(f"detailed_route -output_drc {reports}/{stage}_drc.rpt -verbose 1")

# The Python session goes on after a router error, so every touched net must have its wires
unrouted = [name for name in touched if block.findNet(name).getWire() is None
            and len(list(block.findNet(name).getITerms())) > 1]
if unrouted:
    sys.exit(f"route: {len(unrouted)} touched nets have no wires after detailed routing, first {unrouted[0]}")
design.writeDb(f"{build}/{stage}_routed.odb")
