# Outline: core from the synthesized area, die from the pad count
import math
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import plan

build = os.environ["BUILD"]
tech = Tech()
design = Design(tech)
design.readDb(f"{build}/1_synth.odb")
block = design.getBlock()
um = block.getDbUnitsPerMicron()

# ABC's buffers go, so the cell area counts logic only
design.evalTclString("source $::env(FLOW)/liberty.tcl")
design.evalTclString("remove_buffers")

# Areas
def area(master):
    return master.getWidth() * master.getHeight() / um / um

db = design.getDb()
scan_master = db.findMaster(os.environ["SCAN_FLOP"])
cell_area = macro_area = scan_growth = 0.0
flops = 0
pads = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getName().startswith(plan.PAD_PREFIX):
        pads.append(inst.getName())
    elif master.isBlock():
        macro_area += area(master)
    else:
        cell_area += area(master)
        if master.isSequential() and master.getName().startswith("sg13g2_df"):
            flops += 1
            scan_growth += area(scan_master) - area(master)

utilization = plan.setting("UTILIZATION")
ratio = plan.setting("KEEPOUT_RATIO")
planned = (cell_area + scan_growth) * plan.setting("GROWTH") + macro_area
side = math.sqrt(planned / (utilization * (1 - ratio * ratio)))
if os.environ.get("CORE_SIDE"):
    side = float(os.environ["CORE_SIDE"])
side = plan.snap(side, plan.ROW_HEIGHT, up=True)

# Die from the pad ring
orders = plan.side_orders(pads)
die = plan.die_side(orders, plan.setting("PAD_GAP"))
inner = die - 2 * plan.PAD_DEPTH - 2 * plan.setting("RING_SPACE")
if side > inner:
    sys.exit(f"floorplan: a core of {side:.1f} um does not fit inside the pad ring ({inner:.1f} um)")
x0 = plan.snap((die - side) / 2, plan.SITE_WIDTH)
y0 = plan.snap((die - side) / 2, plan.ROW_HEIGHT)
x1 = plan.snap(x0 + side, plan.SITE_WIDTH)

print(f"floorplan: {flops} flops, cells {cell_area:.0f} um2, scan swap +{scan_growth:.0f} um2, macros {macro_area:.0f} um2")
print(f"floorplan: die {die:.0f} um square, core {side:.2f} um square at ({x0}, {y0})")

design.evalTclString(f"initialize_floorplan -die_area {{0 0 {die} {die}}} "
                     f"-core_area {{{x0} {y0} {x1} {y0 + side}}} -site CoreSite")
design.evalTclString(f"source $::env(FLOW_HOME)/platforms/ihp-sg13g2/make_tracks.tcl")

with open(f"{build}/reports/floorplan.txt", "w") as report:
    report.write(f"flops {flops}\ncell_area_um2 {cell_area:.1f}\nscan_growth_um2 {scan_growth:.1f}\n"
                 f"macro_area_um2 {macro_area:.1f}\ncore_side_um {side:.2f}\ndie_side_um {die:.0f}\n")
design.writeDb(f"{build}/2_1_outline.odb")
