"""Bad input of the TopMetal2 wide-line check (checks/Makefile, tm2-rules-bad).

Writes a GDS whose top cell holds two TopMetal2 rails as the core ring had them before the
rails were set 5 um apart: 10 um wide, 4 um apart, side by side over 200 um. The kit's rule
TM2.bR asks 5 um beside a line wider than 5 um over a parallel run of more than 50 um, so the
check must report a TM2.bR marker here.

    klayout -b -r tests/cases/tm2_wide_space.py -rd out=FILE.gds
"""
import klayout.db as db

out = globals().get("out")
if not out:
    raise SystemExit("tm2_wide_space: give -rd out=FILE.gds")
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_wide_space")
metal = layout.layer(134, 0)  # TopMetal2 drawing
for bottom in (0.0, 14.0):  # rails 0..10 and 14..24 um: 4 um between them
    top.shapes(metal).insert(db.DBox(0.0, bottom, 200.0, bottom + 10.0))
layout.write(out)
print(f"tm2_wide_space: wrote {out}")
