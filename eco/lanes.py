#!/usr/bin/env python3
# Lane window table: the worst setup and hold slack of each lane's data pads at each corner
#   lanes.py REPORTS TAG [BASE_TAG]
import sys

reports, tag = sys.argv[1:3]
base = sys.argv[3] if len(sys.argv) > 3 else None


def worst(name, corner):
    rows = {}
    with open(f"{reports}/{name}_lanes_{corner}.txt") as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            port, setup, hold = line.split()
            lane = port[5]
            old = rows.get(lane, (1e9, 1e9))
            rows[lane] = (min(old[0], float(setup)), min(old[1], float(hold)))
    return rows


print(f"{'lane':5} {'corner':7} {'setup ps':>9} {'hold ps':>9}" + (f" {'release setup':>14} {'release hold':>13}" if base else ""))
for corner in ("slow", "typ", "fast"):
    rows = worst(tag, corner)
    base_rows = worst(base, corner) if base else {}
    for lane in sorted(rows):
        line = f"{lane.upper():5} {corner:7} {rows[lane][0] * 1000:9.1f} {rows[lane][1] * 1000:9.1f}"
        if base:
            line += f" {base_rows[lane][0] * 1000:14.1f} {base_rows[lane][1] * 1000:13.1f}"
        print(line)
